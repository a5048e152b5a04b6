# ==============================================================================
# equiv_item.mk    release 1.1's open equiv item against its pending row
# ==============================================================================

.PHONY: equiv-item equiv-item-fault

# Sign-off prints any failure of the registers item as OPEN and exits 0,
# differences included, so the registers that the item lists are compared
# here with the 17 of the row scd_eco:equiv:registers.
EQUIV_ITEM_REPORT ?= build/signoff/eco

equiv-item:
	python3 scripts/check_equiv_item.py $(EQUIV_ITEM_REPORT)

# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------

# Copies of a report that passes, with one more register undecided and with
# one register different, which the check must reject by name. The copy of a sign-off
# report in tests/faults/equiv_item needs no layout, so CI can read it.
EQUIV_ITEM_FAULT_SOURCE ?= tests/faults/equiv_item
EQUIV_ITEM_FAULT         = build/faults/equiv_item

# One line of points.txt and the item's text and status, written the way
# sign-off writes them: a difference takes over the text, and an undecided
# register beside differences is left out of it.
EQUIV_ITEM_PLANT = import json, re, sys; \
    folder, kind, register = sys.argv[1:]; \
    open(folder + "/equiv/points.txt", "a").write(f"{kind} registers {register}\n"); \
    report = json.load(open(folder + "/report.json")); \
    item = next(item for item in report["checks"]["equiv"]["items"] if item["name"] == "registers"); \
    text = re.fullmatch(r"(\d+)( of \d+ registers. next states )(are undecided|differ)(.*)", item["text"]); \
    grows = (kind == "differs") == (text[3] == "differ"); \
    more = re.sub(r"and (\d+) more", lambda count: f"and {int(count[1]) + 1} more", text[4]); \
    item["text"] = f"{int(text[1]) + 1}{text[2]}{text[3]}{more}" if grows else \
        f"1{text[2]}differ from the synthesised netlist: {register}" if kind == "differs" else item["text"]; \
    item["status"] = "fail" if kind == "differs" else item["status"]; \
    json.dump(report, open(folder + "/report.json", "w"), indent=1)

equiv-item-fault:
	python3 scripts/check_equiv_item.py $(EQUIV_ITEM_FAULT_SOURCE)
	rm -rf $(EQUIV_ITEM_FAULT)
	for kind in undecided differs; do \
	    mkdir -p $(EQUIV_ITEM_FAULT)/$$kind/equiv && \
	    cp $(EQUIV_ITEM_FAULT_SOURCE)/report.json $(EQUIV_ITEM_FAULT)/$$kind/ && \
	    cp $(EQUIV_ITEM_FAULT_SOURCE)/equiv/points.txt $(EQUIV_ITEM_FAULT)/$$kind/equiv/ || exit 1; \
	done
	@python3 -c '$(EQUIV_ITEM_PLANT)' $(EQUIV_ITEM_FAULT)/undecided undecided 'u_chase.stage2_syndrome[0]'
	@python3 -c '$(EQUIV_ITEM_PLANT)' $(EQUIV_ITEM_FAULT)/differs differs 'u_chase.stage2_syndrome[1]'
	! python3 scripts/check_equiv_item.py $(EQUIV_ITEM_FAULT)/undecided > $(EQUIV_ITEM_FAULT)/undecided.txt
	cat $(EQUIV_ITEM_FAULT)/undecided.txt
	grep -qE '^equiv-item: FAIL .*undecided outside row [^;]*u_chase\.stage2_syndrome\[0\]' \
	    $(EQUIV_ITEM_FAULT)/undecided.txt
	! python3 scripts/check_equiv_item.py $(EQUIV_ITEM_FAULT)/differs > $(EQUIV_ITEM_FAULT)/differs.txt
	cat $(EQUIV_ITEM_FAULT)/differs.txt
	grep -qE '^equiv-item: FAIL .*registers differ [^;]*u_chase\.stage2_syndrome\[1\]' \
	    $(EQUIV_ITEM_FAULT)/differs.txt

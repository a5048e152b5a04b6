# ==============================================================================
# gate.mk    visit schedule 1.1 against 1.0 on the reference model
# ==============================================================================

.PHONY: schedule-gate schedule-gate-fault

GATE_DIR = build/gate

# Both schedules on the same AWGN streams of 1,000 blocks at raw BERs of
# 4e-3, 7e-3 and 1e-2, without input gaps and with two idle cycles after
# every beat (model document, section 10).
schedule-gate:
	mkdir -p $(GATE_DIR)
	cd model && python3 schedule_gate.py --report $(CURDIR)/$(GATE_DIR)/schedule_gate.txt
	cd model && python3 schedule_gate.py --gaps 2 --report $(CURDIR)/$(GATE_DIR)/schedule_gate_gaps.txt

# Schedule 1.0 judged against itself leaves no fewer errors, which the gate
# must reject.
schedule-gate-fault:
	mkdir -p $(GATE_DIR)
	rm -f $(GATE_DIR)/fault_same.txt
	! (cd model && python3 schedule_gate.py --candidate 1.0 --blocks 200 \
	    --report $(CURDIR)/$(GATE_DIR)/fault_same.txt > /dev/null)
	grep -E '^4e-03: 1.0 leaves .*FAIL$$' $(GATE_DIR)/fault_same.txt
	grep '^schedule-gate: FAIL' $(GATE_DIR)/fault_same.txt

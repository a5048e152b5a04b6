# ==============================================================================
# linear_equiv.mk    XOR-cone registers of release 1.1 proved over GF(2)
# ==============================================================================

.PHONY: linear-equiv linear-equiv-fault

# The Chase stage-1 syndrome registers are XOR trees of 120 to 144 leaves.
# Release 1.1 keeps release 1.0's trees, its resynthesis builds them another
# way, and sign-off's equiv leaves the 17 registers undecided (run eco12).
# Over GF(2) each next state is the XOR of a set of leaves and a constant,
# so comparing those sets proves them.
LINEAR_REGISTERS = u_chase.stage1_syndrome*
LINEAR_COUNT     = 17
LINEAR_VARIANT  ?= r11
LINEAR_RESULTS   = $(FLOW_WORK)/results/asap7/scd/$(LINEAR_VARIANT)
LINEAR_FINAL    ?= $(LINEAR_RESULTS)/6_final.v
LINEAR_REFERENCE ?= $(LINEAR_RESULTS)/1_2_yosys.v
LINEAR_LIBERTY   = --liberty "$(ECO_LIBERTY)/*_TT_*.lib*" --liberty "$(ECO_LIBERTY)/fakeregfile_128x64.lib"
LINEAR_FAULT     = $(CURDIR)/build/faults/linear_equiv

linear-equiv:
	python3 scripts/linear_equiv.py $(LINEAR_FINAL) $(LINEAR_REFERENCE) $(LINEAR_LIBERTY) \
	    --registers '$(LINEAR_REGISTERS)' --count $(LINEAR_COUNT)

# One XNOR of the first register's tree turned XOR in a copy of the
# reference, which the proof must reject.
linear-equiv-fault:
	mkdir -p $(LINEAR_FAULT)
	python3 tests/faults/linear_equiv_flip.py $(LINEAR_REFERENCE) 'u_chase.stage1_syndrome[0]$$_DFF_P_' \
	    $(LINEAR_FAULT)/reference.v "$(ECO_LIBERTY)/*_TT_*.lib*" "$(ECO_LIBERTY)/fakeregfile_128x64.lib"
	! python3 scripts/linear_equiv.py $(LINEAR_FINAL) $(LINEAR_FAULT)/reference.v $(LINEAR_LIBERTY) \
	    --registers '$(LINEAR_REGISTERS)' --count $(LINEAR_COUNT) > $(LINEAR_FAULT)/result.txt
	cat $(LINEAR_FAULT)/result.txt
	grep -q "^FAIL  u_chase.stage1_syndrome\[0\]" $(LINEAR_FAULT)/result.txt

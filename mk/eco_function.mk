# ==============================================================================
# eco_function.mk    Release 1.1: functional ECO on release 1.0's routed block
# ==============================================================================

.PHONY: eco-synth eco-cones eco-cones-fault eco-function eco-function-finish

# Release 1.1 is built in a flow variant of its own beside release 1.0's.
ECO_VARIANT  = r11
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/scd/$(ECO_VARIANT)
R10_RESULTS  = $(FLOW_WORK)/results/asap7/scd/n$(NUM_PATTERNS)
ECO_LIBERTY  = $(FLOW_HOME)/platforms/asap7/lib/NLDM

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(FLOW_WORK) \
           FLOW_VARIANT=$(ECO_VARIANT) \
           NUM_PATTERNS=$(NUM_PATTERNS) \
           NUM_CORES=$(NUM_CORES) \
           DONT_USE_CELLS="$(DONT_USE)"

# The patched RTL through the same synthesis as release 1.0.
eco-synth: eco-rtl
	$(ECO_ORFS) VERILOG_FILES="$$(ls $(CURDIR)/build/eco/rtl/*.sv | sort | tr '\n' ' ')" synth

# Endpoints whose logic changed, and the new netlist's cones behind them.
eco-cones:
	python3 scripts/eco_cones.py $(R10_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
	    --liberty "$(ECO_LIBERTY)/*_TT_*.lib*" --liberty "$(ECO_LIBERTY)/fakeregfile_128x64.lib" \
	    --routed $(R10_RESULTS)/6_final.v --match-values --width 32768 --out $(ECO_RESULTS)/eco_patch.json > $(ECO_RESULTS)/eco_patch.txt; \
	    status=$$?; cat $(ECO_RESULTS)/eco_patch.txt; exit $$status

# Two small netlists in which a new buffer of an input has the values of a
# released OR with a 16-input AND, which random patterns never set: the
# patch must build the buffer, not keep the OR.
ECO_CONES_FAULT = $(CURDIR)/build/faults/eco_cones

eco-cones-fault:
	mkdir -p $(ECO_CONES_FAULT)
	python3 scripts/eco_cones.py tests/faults/eco_cones/old.v tests/faults/eco_cones/new.v \
	    --liberty "$(ECO_LIBERTY)/*_TT_*.lib*" --match-values --width 4096 \
	    --out $(ECO_CONES_FAULT)/patch.json | tee $(ECO_CONES_FAULT)/patch.txt
	grep -q "not kept abuf as x" $(ECO_CONES_FAULT)/patch.txt
	! grep -q '"old:x"' $(ECO_CONES_FAULT)/patch.json
	grep -q '"master": "BUFx2_ASAP7_75t_R"' $(ECO_CONES_FAULT)/patch.json

# The hold margin of the repair lies above release 1.0's worst hold slack at
# the fast corner (+3.8 ps in run pass-9), so no path the ECO touches ends
# below it.
ECO_FUNCTION_HOLD_MARGIN ?= 5

# The router may move other nets' wires around the new cells: with every
# other wire held it left 24 violations at their pins (run eco11), and free
# it routed clean, moving 46 nets (run eco11b).
#
# A failed verdict of the shape check still leaves the routed database, so
# the finish, the GDS and the checks after them run and the step fails at
# its end.
#
# The Chase stage report of the input block lists the kernel-feeding
# registers over 16 loads, which the routing ECO clones. The report fails
# while it finds any, so only its missing list stops the step.
ECO_CLONE_INPUT = $(ECO_RESULTS)/clone_input

# Release 1.0's final block is the input; the routing ECO's six steps
# apply the patch, repair, legalize and route the touched nets, and write
# 5_route.odb of the variant for the finishing stage.
eco-function: eco-cones
	cp $(R10_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_r10.odb
	cp $(R10_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final_r10.sdc
	cp $(R10_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(R10_RESULTS)/mem.json $(R10_RESULTS)/clock_period.txt $(ECO_RESULTS)/
	rm -f $(ECO_RESULTS)/5_route.odb
	rm -rf $(ECO_CLONE_INPUT)
	$(MAKE) --no-print-directory chase-report FLOW_VARIANT=$(ECO_VARIANT) \
	    SCD_DB=$(ECO_RESULTS)/6_final_r10.odb SCD_REPORT_DIR=$(ECO_CLONE_INPUT) || true
	test -s $(ECO_CLONE_INPUT)/kernel_fanout.rpt
	status=0; \
	$(MAKE) --no-print-directory eco-route ECO_ROUTE_VARIANT=$(ECO_VARIANT) \
	    ECO_ROUTE_IN=6_final_r10.odb ECO_ROUTE_SDC=6_final_r10.sdc ECO_ROUTE_OUT=5_route.odb \
	    ECO_PATCH=$(ECO_RESULTS)/eco_patch.json ECO_HOLD_MARGIN=$(ECO_FUNCTION_HOLD_MARGIN) \
	    ECO_CLONE_LIST=$(ECO_CLONE_INPUT)/kernel_fanout.rpt \
	    ECO_ROUTE_HOLD_WIRES=0 || status=1; \
	$(MAKE) --no-print-directory eco-function-finish && exit $$status

# Threshold swaps on the routed ECO, which keep every wire (the release 1.0
# ECO of flow/eco.tcl), then the finishing stage and the GDS. Detailed
# routing detours the patch's nets, so setup read at global route is not
# the routed one: run eco12 routed clean and then missed setup by 15.6 ps at
# one endpoint, u_hard.visit_valid, through a new NOR2x1 driving 7.5 fF.
# The setup margin matches the slack that sign-off read on release 1.0
# (+16.65 ps in runs pass-9 and pass-10) less room for its own reading.
ECO_FUNCTION_SETUP_MARGIN ?= 10

eco-function-finish:
	cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_3_fillcell.odb
	rm -f $(ECO_RESULTS)/5_4_eco.done
	$(MAKE) --no-print-directory $(ECO_RESULTS)/5_4_eco.done FLOW_VARIANT=$(ECO_VARIANT) \
	    ECO_SETUP_MARGIN=$(ECO_FUNCTION_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_FUNCTION_HOLD_MARGIN)
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

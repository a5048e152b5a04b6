# ==============================================================================
# Makefile    Moundridge-SCD build targets
# ==============================================================================

.DEFAULT_GOAL := place

NUM_PATTERNS ?= 4
NUM_CORES    ?= 8
FLOW_HOME    ?= /opt/orfs/flow

# ------------------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------------------

# Each stage saves its database under build/flow/results/asap7/scd/nN, one
# folder for each pattern count.
FLOW_WORK    = $(CURDIR)/build/flow
FLOW_VARIANT = n$(NUM_PATTERNS)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/scd/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin, and the scan flops stay free for resizing.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_PATTERNS=$(NUM_PATTERNS) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(DONT_USE)"

# Continuous integration places without the timing-driven and routability
# passes, which take most of global placement's time and judge nothing that
# the checks after it read.
ifeq ($(CI_PLACE),1)
ORFS += GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
endif

.PHONY: power-sources-generate power-sources power-sources-update power-sources-fault grid-study synth floorplan global-place place cts route eco eco-fault gds layout-picture check-place check-floorplan \
        floorplan-fault floorplan-flop-fault bounds-fault chase-report place-figures

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# The check after global placement stops the stage on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
global-place:
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory check-place

place: global-place
	$(ORFS) place

# Both modes are checked side by side.
check-place:
	pids=""; \
	for mode in func shift; do \
	    SIGNOFF_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl \
	        RUN_LOG_NAME_STEM=3_3_check_place_$$mode .SHELLFLAGS="-o pipefail -c" & \
	    pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	    RUN_LOG_NAME_STEM=check_floorplan .SHELLFLAGS="-o pipefail -c"

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# Timing ECO on the routed block by threshold swaps, which keep every wire:
# 5_3_fillcell.odb in, 5_route.odb out, for the finishing stage.
ECO_DONE = $(FLOW_RESULTS)/5_4_eco.done

eco: route
	$(MAKE) --no-print-directory $(ECO_DONE)

$(ECO_DONE): $(FLOW_RESULTS)/5_3_fillcell.odb $(CURDIR)/flow/eco.tcl $(CURDIR)/flow/eco_apply.tcl \
             $(CURDIR)/flow/eco_common.tcl
	rm -f $@ $(FLOW_RESULTS)/5_4_eco_swaps.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    .SHELLFLAGS="-o pipefail -c"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply \
	    .SHELLFLAGS="-o pipefail -c"
	touch $@

gds: eco
	$(ORFS) finish

# Threshold swaps made inside the global router's incremental session drop
# the detailed wires of the nets they touch; the ECO's wire check must see
# that on the routed block.
eco-fault:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/eco_wire_drop.tcl RUN_LOG_NAME_STEM=fault_eco_wire \
	    .SHELLFLAGS="-o pipefail -c"

# The feed points of signoff/scd.toml are generated from the floorplan's M7
# supply pins (scripts/power_sources.tcl); power-sources fails when they no
# longer match, power-sources-update rewrites them, and power-sources-fault
# shows the check failing on a point moved off its strap.
power-sources-generate:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/power_sources.tcl RUN_LOG_NAME_STEM=power_sources \
	    .SHELLFLAGS="-o pipefail -c"

# Release 1.1 keeps release 1.0's floorplan, so its configuration carries
# the same points.
power-sources: power-sources-generate
	python3 scripts/check_sources.py $(FLOW_RESULTS)/power_sources.toml signoff/scd.toml
	python3 scripts/check_sources.py $(FLOW_RESULTS)/power_sources.toml signoff/scd_eco.toml

power-sources-update: power-sources-generate
	python3 scripts/check_sources.py $(FLOW_RESULTS)/power_sources.toml signoff/scd.toml --write
	python3 scripts/check_sources.py $(FLOW_RESULTS)/power_sources.toml signoff/scd_eco.toml --write

power-sources-fault:
	mkdir -p $(CURDIR)/build/faults
	sed '0,/\["M7", \([0-9.]*\), \([0-9.]*\)\]/s//["M7", 0.500, \2]/' signoff/scd.toml \
	    > $(CURDIR)/build/faults/sources_moved.toml
	! cmp -s signoff/scd.toml $(CURDIR)/build/faults/sources_moved.toml
	! python3 scripts/check_sources.py $(FLOW_RESULTS)/power_sources.toml \
	    $(CURDIR)/build/faults/sources_moved.toml

# Design study of a candidate grid (scripts/grid_study.tcl): the static drop
# of STUDY_ODB with the power of a sign-off run, fed at the chip's M8
# crossings. Not a sign-off check.
STUDY_ODB      ?= $(FLOW_RESULTS)/5_1_grt.odb
STUDY_POWER    ?= $(CURDIR)/build/signoff/scd/power/instances.tsv
STUDY_PDN      ?=
STUDY_MACRO_MW ?= 3.0
STUDY_OUT      ?= $(CURDIR)/build/grid_study
STUDY_SOURCE_HALF ?=

grid-study:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/grid_study.tcl RUN_LOG_NAME_STEM=grid_study \
	    STUDY_ODB=$(STUDY_ODB) STUDY_POWER=$(STUDY_POWER) STUDY_PDN=$(STUDY_PDN) \
	    STUDY_MACRO_MW=$(STUDY_MACRO_MW) STUDY_OUT=$(STUDY_OUT) STUDY_SOURCE_HALF=$(STUDY_SOURCE_HALF) .SHELLFLAGS="-o pipefail -c"

# Picture of the routed layout from the final GDS.
layout-picture:
	mkdir -p $(SCD_REPORT_DIR)
	klayout -zz -r $(CURDIR)/scripts/layout_picture.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	    -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png=$(SCD_REPORT_DIR)/layout.png

# A placed copy with one register file turned outwards and one LLR pin on the
# north edge, which check-floorplan must reject.
floorplan-fault:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/turn_macro.tcl \
	    RUN_LOG_NAME_STEM=fault_floorplan .SHELLFLAGS="-o pipefail -c"

# A placed copy with one plain flop on no chain, which check-floorplan must
# reject by its full-scan rule.
floorplan-flop-fault:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/plain_flop.tcl \
	    RUN_LOG_NAME_STEM=fault_plain_flop .SHELLFLAGS="-o pipefail -c"
	if $(MAKE) --no-print-directory check-floorplan SCD_CHECK_ODB=$(FLOW_RESULTS)/fault_plain_flop.odb \
	    > $(FLOW_WORK)/logs/asap7/scd/$(FLOW_VARIANT)/fault_plain_flop_check.log 2>&1; then \
	    echo "floorplan-flop-fault: a plain flop on no chain passed the check"; exit 1; fi
	grep "flops besides the .* synchronizer stages are on no chain" $(FLOW_WORK)/logs/asap7/scd/$(FLOW_VARIANT)/fault_plain_flop_check.log
	echo "floorplan-flop-fault: PASS, the check rejects the plain flop"

# Every plain flop replaced without reading the constraints again, which the
# scan swap's bound check must reject.
bounds-fault:
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/stale_bounds.tcl \
	    RUN_LOG_NAME_STEM=fault_bounds SCD_FAULT_SOURCE=$(FLOW_RESULTS)/1_synth.odb \
	    .SHELLFLAGS="-o pipefail -c"; then \
	    echo "bounds-fault: stale constraints passed the check"; exit 1; fi
	grep -q "bounds lost their endpoints" $(FLOW_WORK)/logs/asap7/scd/$(FLOW_VARIANT)/fault_bounds.log

# Chase engine worst path per stage and the loads of the registers feeding
# the kernels, on the placed database unless SCD_DB names another.
SCD_DB         ?= $(FLOW_RESULTS)/3_place.odb
SCD_REPORT_DIR ?= $(CURDIR)/build/reports/$(FLOW_VARIANT)

# Placed cells, SLVT share (limit 32%) and slack by clock and corner.
place-figures:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/place_figures.tcl \
	    RUN_LOG_NAME_STEM=place_figures SCD_DB=$(SCD_DB) .SHELLFLAGS="-o pipefail -c"

chase-report:
	mkdir -p $(SCD_REPORT_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/chase_stages.tcl \
	    RUN_LOG_NAME_STEM=chase_stages SCD_DB=$(SCD_DB) SCD_REPORT_DIR=$(SCD_REPORT_DIR) \
	    .SHELLFLAGS="-o pipefail -c"

# ------------------------------------------------------------------------------
# Model, vectors and checks
# ------------------------------------------------------------------------------

.PHONY: model cases bench test signoff signoff-eco signoff-eco-finish

model:
	python3 model/scd_model.py --selftest

cases:
	python3 model/make_cases.py

bench:
	signoff run signoff/scd.toml --only lock,design,bench --out build/signoff/bench -j $(NUM_CORES)

# The checks of every landing: model, vectors, bench and mutants, the flow
# through global placement with its checks, and signoff --early.
test:
	NUM_CORES=$(NUM_CORES) scripts/ci_test.sh

# From a clean checkout to GDS, then every sign-off check in both modes and
# the project's own checks on the final database (scripts/signoff_all.sh).
signoff:
	NUM_CORES=$(NUM_CORES) scripts/signoff_all.sh

# Release 1.1 alone, from the release 1.0 build that make signoff left.
signoff-eco:
	NUM_CORES=$(NUM_CORES) SIGNOFF_PART=eco scripts/signoff_all.sh

# Release 1.1 from its routed ECO database (eco-function's 5_route.odb).
signoff-eco-finish:
	NUM_CORES=$(NUM_CORES) SIGNOFF_PART=eco-finish scripts/signoff_all.sh

# ------------------------------------------------------------------------------
# Own checks, one fragment each
# ------------------------------------------------------------------------------

include $(sort $(wildcard mk/*.mk))

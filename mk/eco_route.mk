# ==============================================================================
# eco_route.mk    Timing ECO with buffers, routing only touched nets
# ==============================================================================

.PHONY: eco-route eco-route-fault

# The input is the threshold ECO's result, so that the cheap swaps are made
# and checked first and only what they cannot fix reaches the router. The
# output is a new database beside it.
ECO_ROUTE_IN      ?= 5_route.odb
ECO_ROUTE_OUT     ?= 5_5_eco_route.odb
ECO_ROUTE_SDC     ?= 5_route.sdc

# Another routed design can be named by its ORFS configuration.
ECO_ROUTE_CONFIG  ?= $(CURDIR)/flow/config.mk
ECO_ROUTE_WORK    ?= $(FLOW_WORK)
ECO_ROUTE_VARIANT ?= $(FLOW_VARIANT)

# The detailed router's memory on the whole block grows with its threads
# (runs eco-1 and eco-2), so the count is fixed here and not taken from
# NUM_CORES.
ECO_ROUTE_CORES   ?= 4

# Other nets' wires are held unless this is 0 (flow/eco_route_detail.tcl).
# ECO_CLONE_LIST names a kernel_fanout.rpt whose misses are cloned
# (flow/eco_clone.tcl) as scan flops stitched behind their registers.
ECO_CLONE_LIST    ?=
ECO_ROUTE_HOLD_WIRES ?= 1

ECO_ROUTE_STEM     = $(basename $(notdir $(ECO_ROUTE_OUT)))

ECO_ROUTE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(ECO_ROUTE_CONFIG) \
                 WORK_HOME=$(ECO_ROUTE_WORK) \
                 FLOW_VARIANT=$(ECO_ROUTE_VARIANT) \
                 NUM_PATTERNS=$(NUM_PATTERNS) \
                 NUM_CORES=$(ECO_ROUTE_CORES) \
                 DONT_USE_CELLS="$(DONT_USE)" \
                 ECO_ROUTE_IN=$(ECO_ROUTE_IN) \
                 ECO_ROUTE_OUT=$(ECO_ROUTE_OUT) \
                 ECO_ROUTE_SDC=$(ECO_ROUTE_SDC) \
                 ECO_PATCH=$(ECO_PATCH) \
                 ECO_CLONE_LIST=$(ECO_CLONE_LIST) \
                 ECO_ROUTE_HOLD_WIRES=$(ECO_ROUTE_HOLD_WIRES)

eco-route:
	$(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route_report.tcl ECO_ROUTE_READ=before \
	    RUN_LOG_NAME_STEM=$(ECO_ROUTE_STEM)_before .SHELLFLAGS="-o pipefail -c"
	$(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl \
	    RUN_LOG_NAME_STEM=$(ECO_ROUTE_STEM) .SHELLFLAGS="-o pipefail -c"
	$(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route_detail.tcl \
	    RUN_LOG_NAME_STEM=$(ECO_ROUTE_STEM)_detail .SHELLFLAGS="-o pipefail -c"
	$(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route_check.tcl \
	    RUN_LOG_NAME_STEM=$(ECO_ROUTE_STEM)_check .SHELLFLAGS="-o pipefail -c"
	status=0; \
	$(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route_baseline.tcl \
	    RUN_LOG_NAME_STEM=$(ECO_ROUTE_STEM)_baseline .SHELLFLAGS="-o pipefail -c" || status=1; \
	$(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route_report.tcl ECO_ROUTE_READ=after \
	    RUN_LOG_NAME_STEM=$(ECO_ROUTE_STEM)_report .SHELLFLAGS="-o pipefail -c" && exit $$status

# One wire removed outside the ECO and one on a touched net, which the wire
# checks must name, and a short inside the check windows, which the shape
# check must report, on the output of eco-route.
eco-route-fault:
	$(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/eco_route_wire.tcl \
	    RUN_LOG_NAME_STEM=fault_eco_route_wire .SHELLFLAGS="-o pipefail -c"
	$(ECO_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/eco_route_short.tcl \
	    RUN_LOG_NAME_STEM=fault_eco_route_short .SHELLFLAGS="-o pipefail -c"

# ==============================================================================
# views.mk    Hand-off views of the finished block and their read-back
# ==============================================================================

.PHONY: views check-views check-views-fault

# ------------------------------------------------------------------------------
# Inputs and outputs
# ------------------------------------------------------------------------------

# Every name below can be set on the command line, so that the same scripts
# run on another routed design.
VIEWS_CONFIG   ?= $(CURDIR)/flow/config.mk
VIEWS_WORK     ?= $(FLOW_WORK)
VIEWS_VARIANT  ?= $(FLOW_VARIANT)
VIEWS_RESULTS  ?= $(FLOW_RESULTS)
VIEWS_ODB      ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS      ?= $(VIEWS_RESULTS)/6_final.gds
VIEWS_SDC      ?= $(VIEWS_RESULTS)/6_final.sdc
VIEWS_MODE_SDC ?= $(CURDIR)/constraints/scd.sdc
VIEWS_DESIGN   ?= scd_top
VIEWS_NAME     ?= scd
VIEWS_DIR      ?= $(CURDIR)/build/views
VIEWS_CORNERS  ?= slow fast
VIEWS_MODES    ?= func shift
VIEWS_MACROS   ?= fakeregfile_128x64

VIEWS_FAULT_DIR ?= $(VIEWS_DIR)_fault

VIEWS_RUN = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(VIEWS_CONFIG) \
            WORK_HOME=$(VIEWS_WORK) \
            FLOW_VARIANT=$(VIEWS_VARIANT) \
            NUM_PATTERNS=$(NUM_PATTERNS) \
            NUM_CORES=$(NUM_CORES) \
            VIEWS_ODB=$(VIEWS_ODB) \
            VIEWS_SDC=$(VIEWS_SDC) \
            VIEWS_MODE_SDC=$(VIEWS_MODE_SDC) \
            VIEWS_DESIGN=$(VIEWS_DESIGN) \
            VIEWS_NAME=$(VIEWS_NAME) \
            VIEWS_MACROS="$(VIEWS_MACROS)" \
            .SHELLFLAGS="-o pipefail -c" \
            run

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# GDS, abstract LEF and netlist, then Liberty and SPEF in a session for each
# corner, then the constraints of each mode with every corner's SPEF read.
views:
	test -f $(VIEWS_ODB)
	test -f $(VIEWS_GDS)
	test -f $(VIEWS_SDC)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(VIEWS_NAME).gds
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract \
	    VIEWS_DIR=$(VIEWS_DIR) CORNERS=$(firstword $(VIEWS_CORNERS))
	for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	        VIEWS_DIR=$(VIEWS_DIR) CORNERS=$$corner || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	    SIGNOFF_MODE=$$mode $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_modes.tcl \
	        RUN_LOG_NAME_STEM=views_$$mode VIEWS_DIR=$(VIEWS_DIR) CORNERS="$(VIEWS_CORNERS)" || exit 1; \
	done
	ls -l $(VIEWS_DIR)

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

# Each view is read in a session of its own against the final database: the
# LEF, each Liberty file, the netlist with each corner's SPEF, and each
# mode's constraints. Every session runs, and any failure fails the target.
CHECK_VIEWS_DIR  ?= $(VIEWS_DIR)
CHECK_VIEWS_LOGS ?= $(VIEWS_WORK)/check_views/$(notdir $(CHECK_VIEWS_DIR))

check-views: SHELL := /bin/bash
check-views:
	@mkdir -p $(CHECK_VIEWS_LOGS); \
	status=0; \
	for check in lef $(addprefix liberty:,$(VIEWS_CORNERS)) netlist $(addprefix mode:,$(VIEWS_MODES)); do \
	    name=$${check/:/_}; \
	    log=$(CHECK_VIEWS_LOGS)/$$name.log; \
	    $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl \
	        RUN_LOG_NAME_STEM=check_views_$$name VIEWS_CHECK=$$check \
	        VIEWS_DIR=$(CHECK_VIEWS_DIR) CORNERS="$(VIEWS_CORNERS)" > $$log 2>&1 || status=1; \
	    grep -E '^(FAIL |check_views: )' $$log; \
	    grep -qE "^check_views: $$check (PASS|FAIL)" $$log \
	        || { echo "check_views: $$check FAIL, no verdict (log $$log)"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-views: FAIL on $(CHECK_VIEWS_DIR)"; exit 1; fi; \
	echo "check-views: PASS on $(CHECK_VIEWS_DIR)"

# A copy of the views with one LEF pin and the timing arcs of one Liberty pin
# removed. The read-back must fail on exactly these two items.
check-views-fault: SHELL := /bin/bash
check-views-fault:
	rm -rf $(VIEWS_FAULT_DIR)
	cp -r $(VIEWS_DIR) $(VIEWS_FAULT_DIR)
	python3 $(CURDIR)/tests/faults/views_damage.py $(VIEWS_FAULT_DIR)/$(VIEWS_NAME).lef \
	    $(VIEWS_FAULT_DIR)/$(VIEWS_NAME)_$(firstword $(VIEWS_CORNERS)).lib | tee $(VIEWS_FAULT_DIR)/damage.txt
	@if $(MAKE) --no-print-directory check-views CHECK_VIEWS_DIR=$(VIEWS_FAULT_DIR) \
	        > $(VIEWS_FAULT_DIR)/check.log 2>&1; then \
	    cat $(VIEWS_FAULT_DIR)/check.log; \
	    echo "check-views-fault: FAIL, the damaged views passed"; exit 1; \
	fi
	@cat $(VIEWS_FAULT_DIR)/check.log
	@pin=$$(sed -n 's/^lef pin removed: //p' $(VIEWS_FAULT_DIR)/damage.txt); \
	arcs=$$(sed -n 's/^liberty arcs removed: //p' $(VIEWS_FAULT_DIR)/damage.txt); \
	grep -qF "FAIL lef: pin $$pin missing" $(VIEWS_FAULT_DIR)/check.log \
	    || { echo "check-views-fault: FAIL, no verdict on LEF pin $$pin"; exit 1; }; \
	grep -qF "FAIL liberty $(firstword $(VIEWS_CORNERS)): no timing arc at $$arcs" $(VIEWS_FAULT_DIR)/check.log \
	    || { echo "check-views-fault: FAIL, no verdict on Liberty pin $$arcs"; exit 1; }; \
	test $$(grep -c '^FAIL ' $(VIEWS_FAULT_DIR)/check.log) -eq 2 \
	    || { echo "check-views-fault: FAIL, other items failed too"; exit 1; }
	@echo "check-views-fault: PASS, the read-back failed on the two damaged items alone"

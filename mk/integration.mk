# ==============================================================================
# integration.mk    Clock figures for the chip's integration notes
# ==============================================================================

.PHONY: clock-ports clock-ports-fault

# The final database, unless SCD_DB is given on the command line or in the
# environment. The Makefile's own default for SCD_DB is the placed database.
CLOCK_PORTS_DB     = $(if $(filter file,$(origin SCD_DB)),$(FLOW_RESULTS)/6_final.odb,$(SCD_DB))
CLOCK_PORTS_CLOCKS = core_clk apb_clk
CLOCK_PORTS_LOGS   = $(FLOW_WORK)/logs/asap7/scd/$(FLOW_VARIANT)

# One session with the slow corner alone, in the functional mode.
CLOCK_PORTS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_ports.tcl CORNERS=slow \
                  SIGNOFF_MODE=func SCD_DB=$(CLOCK_PORTS_DB) .SHELLFLAGS="-o pipefail -c"

# Insertion delay of each clock and the clock arrival at the port registers.
clock-ports:
	mkdir -p $(SCD_REPORT_DIR)
	$(CLOCK_PORTS_RUN) RUN_LOG_NAME_STEM=clock_ports SCD_CLOCKS="$(CLOCK_PORTS_CLOCKS)" \
	    SCD_CLOCK_PORTS_REPORT=$(SCD_REPORT_DIR)/clock_ports.txt

# A clock name that matches nothing must stop the report and leave no file.
clock-ports-fault:
	mkdir -p $(SCD_REPORT_DIR)
	if $(CLOCK_PORTS_RUN) RUN_LOG_NAME_STEM=clock_ports_fault SCD_CLOCKS="core_clk test_clk" \
	    SCD_CLOCK_PORTS_REPORT=$(SCD_REPORT_DIR)/clock_ports_fault.txt; then \
	    echo "clock-ports-fault: FAIL, a clock that matches nothing passed"; exit 1; fi
	grep -q '^clock_ports: FAIL, clock test_clk: no such clock' $(CLOCK_PORTS_LOGS)/clock_ports_fault.log
	test ! -e $(SCD_REPORT_DIR)/clock_ports_fault.txt
	@echo "clock-ports-fault: PASS, the report stopped on test_clk"

# Loads of the registers that match REGISTER_LOADS_PATTERN on SCD_DB, counted
# as the Chase stage report counts them. With REGISTER_LOADS_MISSES set to
# the kernel_fanout.rpt of the clone step's input block, the loads of each
# register that it lists over the limit, before and now, with its clones
# (register_clones.txt). A report, not a check: it fails only when no
# register matches or a listed register is missing.
REGISTER_LOADS_PATTERN ?= *kstage3_select_*
REGISTER_LOADS_MISSES  ?=
.PHONY: register-loads
register-loads:
	mkdir -p $(SCD_REPORT_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/register_loads.tcl RUN_LOG_NAME_STEM=register_loads \
	    SCD_DB=$(CLOCK_PORTS_DB) SCD_ROOT=$(CURDIR) SCD_REGISTER_PATTERN='$(REGISTER_LOADS_PATTERN)' \
	    SCD_REGISTER_MISSES=$(REGISTER_LOADS_MISSES) \
	    SCD_REGISTER_LOADS_REPORT=$(SCD_REPORT_DIR)/$(if $(REGISTER_LOADS_MISSES),register_clones,register_loads).txt \
	    .SHELLFLAGS="-o pipefail -c"

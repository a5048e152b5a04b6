# ==============================================================================
# chase_fault.mk    Kernel fanout check on an overloaded feeder
# ==============================================================================

.PHONY: chase-report-fault

CHASE_FAULT_DIR ?= $(CURDIR)/build/faults/chase_fanout
CHASE_FAULT_DB   = $(CHASE_FAULT_DIR)/feeder_inverter.odb
CHASE_FAULT_LOGS = $(FLOW_WORK)/logs/asap7/scd/$(FLOW_VARIANT)

# A copy of SCD_DB in which pattern 0's parity register drives 17 inputs of
# kernel 0's S1 decode through an added inverter. The check must fail, and
# that register must be among the misses of the fanout report.
chase-report-fault:
	rm -rf $(CHASE_FAULT_DIR)
	mkdir -p $(CHASE_FAULT_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/feeder_inverter.tcl RUN_LOG_NAME_STEM=fault_feeder_inverter \
	    SCD_FAULT_SOURCE=$(SCD_DB) SCD_FAULT_DB=$(CHASE_FAULT_DB) \
	    SCD_FAULT_REGISTER_FILE=$(CHASE_FAULT_DIR)/register.txt .SHELLFLAGS="-o pipefail -c"
	test -s $(CHASE_FAULT_DB)
	if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/chase_stages.tcl RUN_LOG_NAME_STEM=fault_chase_stages \
	    SCD_DB=$(CHASE_FAULT_DB) SCD_REPORT_DIR=$(CHASE_FAULT_DIR) .SHELLFLAGS="-o pipefail -c"; then \
	    echo "chase-report-fault: FAIL, the overloaded feeder passed"; exit 1; fi
	grep -q '^chase_stages: FAIL' $(CHASE_FAULT_LOGS)/fault_chase_stages.log
	grep -q 'counted through buffers and inverters' $(CHASE_FAULT_DIR)/kernel_fanout.rpt
	grep -F -q "  $$(cat $(CHASE_FAULT_DIR)/register.txt)  MISS" $(CHASE_FAULT_DIR)/kernel_fanout.rpt
	@echo "chase-report-fault: PASS, $$(cat $(CHASE_FAULT_DIR)/register.txt) reported over the limit"

# ==============================================================================
# picture.mk    Layout picture with cells coloured by unit
# ==============================================================================

.PHONY: layout-units layout-units-fault

LAYOUT_UNITS = u_assembler u_store u_chase u_hard u_output u_regs
UNITS_BOXES  = $(SCD_REPORT_DIR)/layout_units.txt
UNITS_PNG    = $(SCD_REPORT_DIR)/layout_units.png
UNITS_LOG    = layout_units

# The other reports read the placed database by default, so the picture
# takes the final one unless SCD_DB is given.
ifeq ($(origin SCD_DB),file)
UNITS_DB = $(FLOW_RESULTS)/6_final.odb
else
UNITS_DB = $(SCD_DB)
endif

layout-units:
	rm -f $(UNITS_BOXES) $(UNITS_PNG)
	test -f $(UNITS_DB) || { echo "layout-units: FAIL, no database $(UNITS_DB)"; exit 1; }
	mkdir -p $(SCD_REPORT_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_units.tcl RUN_LOG_NAME_STEM=$(UNITS_LOG) \
	    SCD_DB=$(UNITS_DB) SCD_UNITS="$(LAYOUT_UNITS)" SCD_UNIT_BOXES=$(UNITS_BOXES) \
	    .SHELLFLAGS="-o pipefail -c"
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r $(CURDIR)/scripts/layout_units.py \
	    -rd boxes=$(UNITS_BOXES) -rd db=$(UNITS_DB) -rd png=$(UNITS_PNG)

# A missing database and a unit without cells must each stop the picture.
UNITS_FAULT_DIR = $(CURDIR)/build/faults/layout_units

layout-units-fault:
	rm -rf $(UNITS_FAULT_DIR)
	mkdir -p $(UNITS_FAULT_DIR)
	! $(MAKE) --no-print-directory layout-units SCD_DB=$(UNITS_FAULT_DIR)/missing.odb UNITS_LOG=fault_layout_units \
	    SCD_REPORT_DIR=$(UNITS_FAULT_DIR) > $(UNITS_FAULT_DIR)/missing.log 2>&1
	grep -q "^layout-units: FAIL, no database" $(UNITS_FAULT_DIR)/missing.log
	! $(MAKE) --no-print-directory layout-units SCD_DB=$(UNITS_DB) LAYOUT_UNITS="$(LAYOUT_UNITS) u_absent" \
	    UNITS_LOG=fault_layout_units SCD_REPORT_DIR=$(UNITS_FAULT_DIR) > $(UNITS_FAULT_DIR)/absent.log 2>&1
	grep -q "^layout_units: FAIL, unit u_absent has no cells" $(UNITS_FAULT_DIR)/absent.log
	test ! -f $(UNITS_FAULT_DIR)/layout_units.png

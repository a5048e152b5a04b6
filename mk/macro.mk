# ==============================================================================
# macro.mk    Router pin access of the register file by orientation
# ==============================================================================

.PHONY: macro-access

MACRO_DIR = $(CURDIR)/build/macro

# Unturned and mirrored register files must be reachable. Turned by 90
# degrees, the first read-data pin has no access point (DRT-0073), which the
# check must report.
macro-access:
	mkdir -p $(MACRO_DIR)
	for orient in R0 MY MX R180; do \
	    SCD_ORIENT=$$orient openroad -no_splash -threads 1 -exit \
	        $(CURDIR)/scripts/macro_pin_access.tcl > $(MACRO_DIR)/$$orient.log 2>&1 || exit 1; \
	    grep '^macro_pin_access:' $(MACRO_DIR)/$$orient.log; \
	done
	if SCD_ORIENT=R90 openroad -no_splash -threads 1 -exit \
	        $(CURDIR)/scripts/macro_pin_access.tcl > $(MACRO_DIR)/R90.log 2>&1; then \
	    echo "macro-access: R90 passed, the check did not see the known fault"; exit 1; fi
	grep '^macro_pin_access: R90 FAIL' $(MACRO_DIR)/R90.log
	grep -q 'DRT-0073.*rdata_out\[0\]' $(MACRO_DIR)/R90.log

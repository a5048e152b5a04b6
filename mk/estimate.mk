# ==============================================================================
# estimate.mk    Global-route estimate against sign-off parasitics
# ==============================================================================

.PHONY: estimate-report

# SCD_SPEF names the sign-off's SS parasitics of the database.
ESTIMATE_DB   ?= $(FLOW_RESULTS)/5_1_grt.odb
ESTIMATE_SDC  ?= $(FLOW_RESULTS)/5_1_grt.sdc
SCD_SPEF      ?=

estimate-report:
	test -n "$(SCD_SPEF)"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/estimate_report.tcl RUN_LOG_NAME_STEM=estimate_report \
	    CORNERS=slow SCD_DB=$(ESTIMATE_DB) SCD_SDC=$(ESTIMATE_SDC) SCD_SPEF=$(SCD_SPEF) \
	    SCD_REPORT_DIR=$(SCD_REPORT_DIR) .SHELLFLAGS="-o pipefail -c"

# ==============================================================================
# scan.mk    Scan flush of a placed or routed database
# ==============================================================================

.PHONY: scan-flush scan-flush-fault scan-flush-flop-fault

SCAN_WORK      = $(CURDIR)/build/scan
SCAN_DIR      ?= $(SCAN_WORK)/flush
SCAN_FAULT_DIR = $(SCAN_WORK)/fault
SCAN_CELLS     = $(SCAN_WORK)/cells/liberty_cells.v
SCAN_SEED     ?= 1
SCAN_JOBS     ?= 2
SCAN_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# Typical-corner Liberty of the three flavours. The sequential files hold the
# clock gates as state tables, which the reader skips (tb/scan_flush_cells.sv
# models them), so their missing functions are allowed there alone.
SCAN_LIBS = $(foreach vt,LVT RVT SLVT, \
              $(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
              $(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
              $(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
              $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz)
SCAN_SEQ_LIBS = $(foreach vt,LVT RVT SLVT,$(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

SCAN_READ_LIBS = $(foreach lib,$(SCAN_LIBS),read_liberty $(lib);) \
                 $(foreach lib,$(SCAN_SEQ_LIBS),read_liberty -ignore_miss_func $(lib);)

$(SCAN_CELLS): $(SCAN_LIBS) $(SCAN_SEQ_LIBS)
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)yosys.log -p '$(SCAN_READ_LIBS) write_verilog -noattr $@.part'
	mv $@.part $@

# ------------------------------------------------------------------------------
# Flush
# ------------------------------------------------------------------------------

# Verilator is the default. Icarus is four-state, so that it also reports
# unknown values at the scan outputs, and takes longer.
SCAN_SIM     ?= verilator
SCAN_SOURCES  = $(CURDIR)/tb/scan_flush_tb.sv $(CURDIR)/tb/scan_flush_cells.sv $(SCAN_CELLS) \
                $(CURDIR)/rtl/fakeregfile_128x64.v $(SCAN_DIR)/scd_top.v

SCAN_BINARY_verilator = obj/Vscan_flush_tb
SCAN_BUILD_verilator  = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                        --x-assign unique --x-initial unique \
                        --top-module scan_flush_tb -I$(SCAN_DIR) --Mdir $(SCAN_DIR)/obj \
                        --verilate-jobs $(SCAN_JOBS) --build-jobs $(SCAN_JOBS) -CFLAGS -O1 \
                        $(SCAN_SOURCES)
SCAN_RUN_verilator    = $(SCAN_DIR)/obj/Vscan_flush_tb +verilator+seed+$(SCAN_SEED) +verilator+rand+reset+2

SCAN_BINARY_icarus = scan_flush_tb.vvp
SCAN_BUILD_icarus  = iverilog -g2012 -s scan_flush_tb -I$(SCAN_DIR) -o $(SCAN_DIR)/scan_flush_tb.vvp \
                     $(SCAN_SOURCES)
SCAN_RUN_icarus    = vvp -n $(SCAN_DIR)/scan_flush_tb.vvp

# The trace writes the netlist and the chain table, then the flush shifts a
# random stream through every chain in simulation. The simulation runs even
# when the trace finds a structure fault, so that both verdicts are printed.
scan-flush: SHELL := /bin/bash
scan-flush: $(SCAN_CELLS)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	@set -o pipefail; status=0; start=$$(date +%s); \
	SCD_DB=$(SCD_DB) SCAN_DIR=$(SCAN_DIR) openroad -no_splash -threads 1 -exit \
	    $(CURDIR)/scripts/scan_flush.tcl 2>&1 | tee $(SCAN_DIR)/trace.log || status=1; \
	traced=$$(date +%s); \
	$(SCAN_BUILD_$(SCAN_SIM)) > $(SCAN_DIR)/build.log 2>&1 \
	    || { echo "scan-flush: $(SCAN_SIM) build failed, see $(SCAN_DIR)/build.log"; status=1; }; \
	built=$$(date +%s); \
	if [ -f $(SCAN_DIR)/$(SCAN_BINARY_$(SCAN_SIM)) ]; then \
	    $(SCAN_RUN_$(SCAN_SIM)) 2>&1 | tee $(SCAN_DIR)/simulation.log || status=1; \
	fi; \
	grep -q '^scan_flush: flush PASS' $(SCAN_DIR)/simulation.log 2>/dev/null || status=1; \
	done=$$(date +%s); \
	echo "scan-flush: trace $$((traced - start)) s, build $$((built - traced)) s, simulation $$((done - built)) s"; \
	if [ $$status -ne 0 ]; then echo "scan-flush: FAIL on $(SCD_DB)"; exit 1; fi; \
	echo "scan-flush: PASS on $(SCD_DB)"

# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------

# A copy of the database with the SI pin in the middle of chain 3 moved to a
# flop in the middle of chain 7. The flush must fail on chain 3 alone.
scan-flush-fault: SHELL := /bin/bash
scan-flush-fault:
	rm -rf $(SCAN_FAULT_DIR)
	mkdir -p $(SCAN_FAULT_DIR)
	set -o pipefail; \
	SCD_DB=$(SCD_DB) SCAN_FAULT_DB=$(SCAN_FAULT_DIR)/scd_fault.odb \
	    openroad -no_splash -threads 1 -exit $(CURDIR)/tb/scan_flush_fault.tcl 2>&1 \
	    | tee $(SCAN_FAULT_DIR)/fault.log
	@if $(MAKE) --no-print-directory scan-flush SCD_DB=$(SCAN_FAULT_DIR)/scd_fault.odb \
	        SCAN_DIR=$(SCAN_FAULT_DIR)/flush; then \
	    echo "scan-flush-fault: FAIL, the flush passed with chain 3 broken"; exit 1; \
	fi
	@grep -E '^scan_flush: chain  3 .* FAIL$$' $(SCAN_FAULT_DIR)/flush/simulation.log \
	    || { echo "scan-flush-fault: FAIL, no failing verdict for chain 3"; exit 1; }
	@test $$(grep -cE '^scan_flush: chain +[0-9]+ .* PASS$$' $(SCAN_FAULT_DIR)/flush/simulation.log) -eq 15 \
	    || { echo "scan-flush-fault: FAIL, chains other than 3 did not all pass"; exit 1; }
	@echo "scan-flush-fault: PASS, the flush failed on chain 3 alone"

# A copy of the database with one plain flop beside the chains, which the
# trace must reject as a flop on no chain.
SCAN_FLOP_FAULT_DIR = $(SCAN_WORK)/flop_fault

scan-flush-flop-fault: SHELL := /bin/bash
scan-flush-flop-fault:
	rm -rf $(SCAN_FLOP_FAULT_DIR)
	mkdir -p $(SCAN_FLOP_FAULT_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/plain_flop.tcl \
	    RUN_LOG_NAME_STEM=fault_scan_plain_flop SCD_FAULT_SOURCE=$(SCD_DB) \
	    SCD_FAULT_OUT=$(SCAN_FLOP_FAULT_DIR)/plain_flop.odb .SHELLFLAGS="-o pipefail -c"
	@if SCD_DB=$(SCAN_FLOP_FAULT_DIR)/plain_flop.odb SCAN_DIR=$(SCAN_FLOP_FAULT_DIR)/trace \
	        openroad -no_splash -threads 1 -exit $(CURDIR)/scripts/scan_flush.tcl \
	        > $(SCAN_FLOP_FAULT_DIR)/trace.log 2>&1; then \
	    echo "scan-flush-flop-fault: FAIL, the trace passed with a plain flop on no chain"; exit 1; \
	fi
	@grep -E '^scan_flush: structure FAIL: .*_plain \(DFFHQN.*\) is a flop on no chain$$' \
	        $(SCAN_FLOP_FAULT_DIR)/trace.log \
	    || { echo "scan-flush-flop-fault: FAIL, no finding for the plain flop"; exit 1; }
	@echo "scan-flush-flop-fault: PASS, the trace rejects the plain flop"

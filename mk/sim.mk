# ==============================================================================
# sim.mk    four-state reset simulation
# ==============================================================================

SIM_DIR   = $(CURDIR)/build/sim

.PHONY: reset-sim reset-sim-fault

# ------------------------------------------------------------------------------
# Reset simulation
# ------------------------------------------------------------------------------

# Icarus runs the three scenarios of tb/reset_x_tb.sv in parallel, one core
# each: both resets, the core reset alone and the APB reset alone.
reset-sim:
	mkdir -p $(SIM_DIR)/reset_x
	tb/reset_x_run.sh rtl $(SIM_DIR)/reset_x

# A copy of the RTL whose output valid pipeline (send_stage) loses its reset.
# The run must end with RESET-X FAIL, and a tool error does not count.
RESET_FAULT_DIR = $(SIM_DIR)/reset_x_fault

reset-sim-fault:
	rm -rf $(RESET_FAULT_DIR)
	mkdir -p $(RESET_FAULT_DIR)
	cp -r rtl $(RESET_FAULT_DIR)/rtl
	sed -i '/send_stage <= 3.d0;/d' $(RESET_FAULT_DIR)/rtl/scd_output_reader.sv
	test "$$(diff rtl/scd_output_reader.sv $(RESET_FAULT_DIR)/rtl/scd_output_reader.sv | grep -c '^<')" = 1
	tb/reset_x_run.sh $(RESET_FAULT_DIR)/rtl $(RESET_FAULT_DIR); \
	    status=$$?; \
	    if [ $$status -eq 1 ]; then echo "reset-sim-fault: the faulty copy failed, as it must"; \
	    else echo "reset-sim-fault: expected exit 1 from the faulty copy, got $$status"; exit 1; fi

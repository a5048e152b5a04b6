# ==============================================================================
# views.tcl    Abstract LEF and Liberty of the finished block, one corner
# ==============================================================================

# Run through the flow's 'run' target with CORNERS naming one corner, since
# with several corners loaded the fast view takes the slow clock-to-output.
# The inputs lose their driving cell, which the timing model would otherwise
# count into every input arc.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_drive 0 [all_inputs]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

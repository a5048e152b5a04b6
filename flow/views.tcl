# ==============================================================================
# views.tcl    Parasitics and Liberty of the finished block, one corner
# ==============================================================================

# Run through the flow's 'run' target with CORNERS naming one corner, since
# with several corners loaded the fast view takes the slow clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

set corner $::env(CORNERS)
set design [[ord::get_db_block] getName]
set stem   $::env(VIEWS_DIR)/$::env(VIEWS_NAME)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# ASAP7 ships one set of extraction rules, with no maximum or minimum RC, so
# the slow and the fast SPEF carry the same resistance and capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_$corner.spef
if {![file exists ${stem}_$corner.spef]} {
    error "views: no SPEF written for $corner; the extractor needs a routed database"
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The constraints lose every set_driving_cell. The timing model counts a
# driver into its arcs, the clock port's into every one, and set_drive 0 does
# not remove a driving cell. The top times its own drivers.
set written [open $::env(VIEWS_SDC)]
set text [read $written]
close $written
set without_drivers [file join $::env(OBJECTS_DIR) views_$corner.sdc]
set kept [open $without_drivers w]
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index $line end] eq "\\"} {
            error "views: continued set_driving_cell in $::env(VIEWS_SDC)"
        }
        incr dropped
        continue
    }
    puts $kept $line
}
close $kept
puts "views: $dropped set_driving_cell commands left out of $::env(VIEWS_SDC)"
read_sdc $without_drivers
read_spef ${stem}_$corner.spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
    ${stem}_$corner.lib

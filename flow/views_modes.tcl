# ==============================================================================
# views_modes.tcl    Constraints of the finished block, one mode
# ==============================================================================

# Run through the flow's 'run' target with SIGNOFF_MODE naming the mode and
# every corner loaded, after views.tcl has written each corner's SPEF. The
# port budgets refer to the register nearest the mean clock arrival at every
# corner, which needs the tree's delays at both.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

set mode $::env(SIGNOFF_MODE)
set stem $::env(VIEWS_DIR)/$::env(VIEWS_NAME)

foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${stem}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp -digits 3 ${stem}_$mode.sdc

# ==============================================================================
# views_abstract.tcl    Abstract LEF and netlist of the finished block
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)

set design [[ord::get_db_block] getName]
if {$design ne $::env(VIEWS_DESIGN)} {
    error "views: $::env(VIEWS_ODB) holds $design, not $::env(VIEWS_DESIGN)"
}
set stem $::env(VIEWS_DIR)/$::env(VIEWS_NAME)

write_abstract_lef -bloat_occupied_layers $stem.lef
write_verilog -remove_cells [find_physical_only_masters] $stem.v

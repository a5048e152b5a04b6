# ==============================================================================
# place_figures.tcl    Placed cells, SLVT share and slack by clock
# ==============================================================================

# Run in openroad through the flow's 'run' target with SCD_DB naming the
# database. Exits non-zero when SLVT cells exceed 32% of the cells.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCD_DB)
source $::env(LAYER_PARASITICS_FILE)

# Clocks are propagated once the core clock port drives tree buffers.
foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
    }
}
read_sdc $::env(SCD_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Cells by threshold voltage
# ------------------------------------------------------------------------------

# Taps, fill and end caps are no logic, and the register files are macros.
set cells 0
set slvt  0
set area  0.0
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match "*_SL" $name]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "place_figures: %d cells, %.1f um2, %d SLVT (%.1f%%, limit 32%%)" $cells $area $slvt $share]
puts "place_figures: clocks [expr {[info exists ::clock_tree_built] ? {propagated} : {ideal}}]"

# ------------------------------------------------------------------------------
# Slack by clock at each corner
# ------------------------------------------------------------------------------

foreach clock {core_clk apb_clk} {
    foreach corner_name {slow fast} {
        # Read each path end before the next query, which frees it.
        set ends [find_timing_paths -to [get_clocks $clock] -path_delay max -corner $corner_name \
                      -group_path_count 1 -sort_by_slack]
        set setup_slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
        set ends [find_timing_paths -to [get_clocks $clock] -path_delay min -corner $corner_name \
                      -group_path_count 1 -sort_by_slack]
        set hold_slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
        puts "place_figures: $clock $corner_name setup worst $setup_slack ps, hold worst $hold_slack ps"
    }
}
report_tns
report_wns

if {$share > 32.0} {
    puts "place_figures: FAIL, SLVT share over 32%"
    exit 1
}
puts "place_figures: PASS"

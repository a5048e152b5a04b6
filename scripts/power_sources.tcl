# ==============================================================================
# power_sources.tcl    Sign-off feed points at the chip's M8 crossings
# ==============================================================================

# Run through the flow's 'run' target (make power-sources). Writes the [power]
# sources of signoff/scd.toml to power_sources.toml beside the database: one
# point on each M7 supply pin where a chip M8 strap of the same net crosses
# it; scripts/check_sources.py compares them with the committed lists. The chip's M8 straps alternate VDD and VSS every
# 10.8 um, so each net has one every 21.6 um, VDD first at 5.4 um.

read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set out [open $::env(RESULTS_DIR)/power_sources.toml w]
set pitch 21.6
set first [dict create VDD 5.4 VSS 16.2]

foreach net_name {VDD VSS} {
    set columns {}
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$die dy] / 2} {
                lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set points {}
    foreach x [lsort -real -unique $columns] {
        for {set y [dict get $first $net_name]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
            lappend points [format {["M7", %.3f, %.3f]} $x $y]
        }
    }
    puts $out "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}
close $out

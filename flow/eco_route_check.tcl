# ==============================================================================
# eco_route_check.tcl    Shape check of the block after the routing ECO
# ==============================================================================

# Fourth of the routing ECO's six steps, after flow/eco_route_detail.tcl. It
# reads the routed database in a fresh session, checks the shapes around
# the touched nets and writes the output database.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route_common.tcl]
load_design [file tail [eco_route_file routed.odb]] $::env(ECO_ROUTE_SDC)

set touched [dict create]
foreach name [eco_route_read_list touched.txt] {
    dict set touched $name 1
}

# Nets whose wires the router moved when other wires were not held count as
# touched (flow/eco_route_detail.tcl).
if {[file exists [eco_route_file rerouted.txt]]} {
    foreach name [eco_route_read_list rerouted.txt] {
        if {$name ne ""} {
            dict set touched $name 1
        }
    }
}

# The router's own count covers its last pass, so the checker reads the
# shapes again, in windows around the touched nets only. Over the whole die
# its tile workers needed more memory than the machine has (run eco-route-3),
# and outside the windows every wire is the input's, entry by entry. The
# windows follow the touched nets' pins and wire runs, and none is larger
# than one tile of the die (eco_route_check_tile), since boxes around whole
# nets merged into 62.5% of the die and again ran out of memory (run eco11b).
# Markers between untouched nets inside a window were there before and stay.
if {[dict size $touched] == 0} {
    puts "eco_route: no net touched, shape check not run"
    eco_route_record drc_markers_touched "not run, no net touched"
    eco_route_record drc_markers_other "not run, no net touched"
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUT)
    exit
}

# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [eco_route_check_margin]
set windows [eco_route_check_windows [dict keys $touched] $margin]
if {[llength $windows] == 0} {
    error "eco_route: none of the [dict size $touched] touched nets has a pin or a wire to check"
}

set area 0
set largest 0
foreach window $windows {
    lassign $window x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
    set largest [expr {max($largest, double($x2 - $x1) * ($y2 - $y1))}]
    puts [format "eco_route: check window %.3f %.3f %.3f %.3f um" \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
eco_route_record check_margin_um [format %.3f [expr {double($margin) / $dbu}]]
eco_route_record check_tile_um [eco_route_check_tile]
eco_route_record check_windows [llength $windows]
eco_route_record check_largest_window_um2 [format %.1f [expr {$largest / $dbu / $dbu}]]
eco_route_record check_area_um2 [format %.1f [expr {$area / $dbu / $dbu}]]
eco_route_record check_die_percent [format %.3f [expr {100.0 * $area / $die_area}]]

# ------------------------------------------------------------------------------
# Shape check
# ------------------------------------------------------------------------------

# The check replaces the session's gcell grid (eco_route_check_grids), so the
# output, which is the routed database unchanged, is written first.
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUT)

set drc_report [file rootname [eco_route_report_file]]_check_drc.rpt
set start [clock seconds]
set markers [eco_route_shape_check $windows $touched $drc_report]
eco_route_record check_minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
if {[regexp {VmHWM:\s+(\d+) kB} [exec cat /proc/[pid]/status] -> peak]} {
    eco_route_record check_peak_gb [format %.1f [expr {$peak / 1048576.0}]]
}

set markers_touched 0
set handle [open [eco_route_file check_markers.txt] w]
foreach marker $markers {
    lassign $marker lines hit
    incr markers_touched $hit
    puts $handle [list $hit [join $lines " | "]]
}
close $handle
eco_route_record drc_markers_touched $markers_touched
eco_route_record drc_markers_other [expr {[llength $markers] - $markers_touched}]
eco_route_record drc_markers_some_grids $::eco_route_grid_markers

# Under the flow's own gcell grid the checker marked about one shape every
# 20 um2 of release 1.0's routed block that the router reported clean,
# end-of-line and spacing markers a few nm long at gcell edges, none a
# short; under the two grids of eco_route_check_grids it marked none of
# run eco12's output in these windows. The verdict is still taken against
# the same windows of the input (flow/eco_route_baseline.tcl).
set handle [open [eco_route_file check_windows.txt] w]
foreach window $windows {
    puts $handle $window
}
close $handle

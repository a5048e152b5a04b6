# ==============================================================================
# eco_route_baseline.tcl    Shape check verdict against the ECO's input
# ==============================================================================

# Fifth of the routing ECO's six steps, after flow/eco_route_check.tcl. The
# input database is checked in the windows of the output's check, and a
# marker on a touched net fails the ECO unless the input has the same one
# (type, sources, box and layer).

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route_common.tcl]
load_design $::env(ECO_ROUTE_IN) $::env(ECO_ROUTE_SDC)

set touched [dict create]
foreach name [eco_route_read_list touched.txt] {
    dict set touched $name 1
}
if {[file exists [eco_route_file rerouted.txt]]} {
    foreach name [eco_route_read_list rerouted.txt] {
        if {$name ne ""} {
            dict set touched $name 1
        }
    }
}

if {![file exists [eco_route_file check_windows.txt]]} {
    if {[dict size $touched] == 0} {
        puts "eco_route: no net touched, no baseline needed"
        eco_route_record drc_markers_touched_new "not run, no net touched"
        exit
    }
    error "eco_route: the shape check wrote no windows ([eco_route_file check_windows.txt])"
}
set windows [eco_route_read_list check_windows.txt]

# ------------------------------------------------------------------------------
# Input markers
# ------------------------------------------------------------------------------

set report [file rootname [eco_route_report_file]]_baseline_drc.rpt
set start [clock seconds]
set baseline [dict create]
set handle [open [eco_route_file baseline_markers.txt] w]
foreach marker [eco_route_shape_check $windows $touched $report] {
    set text [join [lindex $marker 0] " | "]
    dict set baseline $text 1
    puts $handle $text
}
close $handle
eco_route_record baseline_minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
eco_route_record baseline_markers [dict size $baseline]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set new {}
set kept 0
foreach line [eco_route_read_list check_markers.txt] {
    lassign $line hit text
    if {!$hit} {
        continue
    }
    if {[dict exists $baseline $text]} {
        incr kept
    } else {
        lappend new $text
    }
}
eco_route_write_list new_markers.txt $new
eco_route_record drc_markers_touched_kept $kept
eco_route_record drc_markers_touched_new [llength $new]
foreach text [lrange $new 0 19] {
    puts "eco_route: new marker $text"
}
if {[llength $new] != 0} {
    error "eco_route: [llength $new] checker markers on touched nets that the input does not have ([eco_route_file new_markers.txt])"
}

# ==============================================================================
# eco_route_check.tcl    Shape check of the block after the routing ECO
# ==============================================================================

# Fourth of the routing ECO's five steps, after flow/eco_route_detail.tcl. It
# reads the routed database in a fresh session, so that the checker's copy
# of the block does not come on top of the router's, and writes the output
# database only when no marker lies on a touched net.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route_common.tcl]
load_design [file tail [eco_route_file routed.odb]] $::env(ECO_ROUTE_SDC)

set touched [dict create]
foreach name [eco_route_read_list touched.txt] {
    dict set touched $name 1
}

# The router's own count covers its last pass; the checker reads every shape
# again. Markers between nets outside the ECO were there before and stay,
# because those wires are kept.
if {[dict size $touched] == 0} {
    puts "eco_route: no net touched, shape check not run"
    eco_route_record drc_markers_touched "not run, no net touched"
    eco_route_record drc_markers_other "not run, no net touched"
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUT)
    exit
}

set drc_report [file rootname [eco_route_report_file]]_check_drc.rpt
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set markers_touched 0
set markers_other 0
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
    }
    set hit 0
    foreach source [split [string trim $sources] " "] {
        if {[string match net:* $source] && [dict exists $touched [string range $source 4 end]]} {
            set hit 1
        }
    }
    incr [expr {$hit ? "markers_touched" : "markers_other"}]
}
close $handle
eco_route_record drc_markers_touched $markers_touched
eco_route_record drc_markers_other $markers_other

if {$markers_touched != 0} {
    error "eco_route: $markers_touched checker markers on touched nets ($drc_report)"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUT)

# ==============================================================================
# eco_route_report.tcl    Misses before and after the routing ECO
# ==============================================================================

# First and last of the routing ECO's six steps. ECO_ROUTE_READ=before
# extracts the input block for flow/eco_route.tcl and records its misses;
# after reads the output block, checks the touched nets' parasitics and
# writes the table. This session's database is never written, because the
# extraction writes every wire again in its own order.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route_common.tcl]

if {$::env(ECO_ROUTE_READ) eq "before"} {
    load_design $::env(ECO_ROUTE_IN) $::env(ECO_ROUTE_SDC)
    file delete [eco_route_file figures.txt]
    eco_route_extract [eco_route_file before.spef]
    eco_route_misses before
    exit
}

load_design $::env(ECO_ROUTE_OUT) $::env(ECO_ROUTE_SDC)
eco_route_extract [eco_route_file after.spef]
eco_route_misses after

# ------------------------------------------------------------------------------
# Parasitics of the touched nets
# ------------------------------------------------------------------------------

# An open wire leaves a pin of its net outside the extracted network, which
# the timer lists as a driver without full parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set touched [dict create]
foreach name [eco_route_read_list nets.txt] {
    dict set touched $name 1
}
set block [ord::get_db_block]
set unannotated {}
set unknown {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
        continue
    }
    set term [$block findITerm $pin_name]
    if {$term eq "NULL"} {
        set term [$block findBTerm $pin_name]
    }
    if {$term eq "NULL"} {
        lappend unknown $pin_name
    } elseif {[$term getNet] ne "NULL" && [dict exists $touched [[$term getNet] getName]]} {
        lappend unannotated $pin_name
    }
}
eco_route_record nets_open [llength $unannotated]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set figures [eco_route_figures]
set rows {
    setup_wns   "Setup WNS (ps)"            %.1f
    setup_tns   "Setup TNS (ps)"            %.1f
    setup_count "Setup failing endpoints"   %d
    hold_wns    "Hold WNS (ps)"             %.1f
    hold_tns    "Hold TNS (ps)"             %.1f
    hold_count  "Hold failing endpoints"    %d
    slew_count  "Max slew violations"       %d
    cap_count   "Max capacitance violations" %d
}
set handle [open [eco_route_report_file] w]
puts $handle "Routing ECO of $::env(DESIGN_NAME): $::env(ECO_ROUTE_IN) to $::env(ECO_ROUTE_OUT),\
    constraints $::env(ECO_ROUTE_SDC), extracted parasitics"
puts $handle ""
puts $handle [format "%-28s %12s %12s" Figure Before After]
puts $handle [string repeat - 54]
foreach {key label pattern} $rows {
    puts $handle [format "%-28s %12s %12s" $label \
        [format $pattern [dict get $figures before_$key]] [format $pattern [dict get $figures after_$key]]]
}
puts $handle ""
foreach {key label} {
    cells_added         "Cells added"
    cells_resized       "Cells resized"
    cells_moved         "Cells moved"
    cells_removed       "Cells removed"
    nets_touched        "Nets routed again"
    route_minutes       "Detailed routing (min)"
    route_violations    "Routing violations"
    drc_markers_touched "Checker markers, touched nets"
    drc_markers_touched_kept "  of them also in the input"
    drc_markers_touched_new  "  of them new"
    drc_markers_other   "Checker markers, other nets"
    nets_unrouted       "Touched nets without wire"
    nets_open           "Touched nets not fully extracted"
    routed_nets         "Routed nets before"
    wires_kept          "Other nets, wires unchanged"
    wires_changed       "Other nets, wires changed"
} {
    puts $handle [format "%-34s %s" $label [dict get $figures $key]]
}
close $handle
puts [exec cat [eco_route_report_file]]

if {![regexp {Found \d+ partially unannotated drivers} $annotation] || [llength $unknown] > 0} {
    error "eco_route: the parasitic annotation report could not be read ([lrange $unknown 0 9])"
}
if {[llength $unannotated] > 0} {
    error "eco_route: [llength $unannotated] drivers of touched nets lack parasitics: [lrange $unannotated 0 9]"
}

# ==============================================================================
# eco_route_wire.tcl    The routing ECO's wire checks against lost wires
# ==============================================================================

# Run through the flow's 'run' target after make eco-route, on its output.
# One net outside the ECO and one touched net lose their wires, as in run
# eco-3, and the checks of flow/eco_route_detail.tcl must name exactly those
# two. The script fails when either check misses its net.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. .. flow eco_route_common.tcl]
load_design $::env(ECO_ROUTE_OUT) $::env(ECO_ROUTE_SDC)
set block [ord::get_db_block]

set signatures [dict create]
foreach line [eco_route_read_list wires.txt] {
    lassign $line name count checksum
    dict set signatures $name [list $count $checksum]
}
set touched [dict create]
foreach name [eco_route_read_list touched.txt] {
    dict set touched $name 1
}
set routed_touched [eco_route_read_list nets.txt]

# Nets that the router moved with ECO_ROUTE_HOLD_WIRES=0 are listed as
# rerouted by the routing step and count as touched, as in the shape check.
if {[file exists [eco_route_file rerouted.txt]]} {
    foreach name [eco_route_read_list rerouted.txt] {
        if {$name ne ""} {
            dict set touched $name 1
        }
    }
}

set outside ""
dict for {name signature} $signatures {
    if {![dict exists $touched $name]} {
        set outside $name
        break
    }
}
set inside [lindex $routed_touched 0]
if {$outside eq "" || $inside eq ""} {
    error "eco_route_wire: no net outside the ECO or no touched net to damage"
}

# The undamaged output passes both checks.
set changed [eco_route_changed_wires $signatures $touched]
set unrouted [eco_route_unrouted $routed_touched]
if {[llength $changed] != 0 || [llength $unrouted] != 0} {
    error "eco_route_wire: the output already fails ($changed; $unrouted)"
}

odb::dbWire_destroy [[$block findNet $outside] getWire]
odb::dbWire_destroy [[$block findNet $inside] getWire]

set changed [eco_route_changed_wires $signatures $touched]
set unrouted [eco_route_unrouted $routed_touched]
puts "eco_route_wire: wires of $outside and $inside removed; changed: $changed; unrouted: $unrouted"
if {$changed ne [list $outside] || $unrouted ne [list $inside]} {
    error "eco_route_wire: the checks did not name exactly the two damaged nets"
}

# With other wires free to move, a lost wire outside the ECO is caught by
# the routing step's check that every net is routed.
if {[design_is_routed]} {
    error "eco_route_wire: the block reads as routed with two wires removed"
}
puts "eco_route_wire: PASS, both checks see the removed wires"

# ==============================================================================
# eco_route.tcl    Timing ECO with buffers on the routed block
# ==============================================================================

# Second of the six steps of make eco-route, between the extraction of the
# input block and the detailed routing of flow/eco_route_detail.tcl. The
# parasitics are extracted in a session of their own, because extraction
# writes every wire of the block again in another order.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_IN) $::env(ECO_ROUTE_SDC)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
source [file join [file dirname [info script]] eco_route_common.tcl]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Routed block before the ECO
# ------------------------------------------------------------------------------

# New cells need free sites, so the fillers go and are placed again after
# legalization. They carry no signal net.
remove_fillers

set signatures [eco_route_wire_signatures]
set handle [open [eco_route_file wires.txt] w]
dict for {name signature} $signatures {
    puts $handle [list $name {*}$signature]
}
close $handle
eco_route_record routed_nets [dict size $signatures]

# Master, place and signal connections of an instance, which any change the
# ECO makes to it alters.
proc eco_route_instance_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [eco_route_signal_net $net]} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

proc eco_route_instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            dict set states [$inst getName] [eco_route_instance_state $inst]
        }
    }
    return $states
}

set states [eco_route_instance_states]
eco_route_record instances [dict size $states]

# ------------------------------------------------------------------------------
# Functional patch
# ------------------------------------------------------------------------------

# A functional ECO (make eco-function) brings the changed register cones of
# a resynthesized netlist; the repair below then times them like any other
# new cell.
if {[env_var_exists_and_non_empty ECO_PATCH]} {
    source [file join [file dirname [info script]] eco_function.tcl]
    lassign [eco_function_apply $::env(ECO_PATCH)] patch_cells patch_pins patch_removed patch_nets
    eco_route_record patch_cells_added $patch_cells
    eco_route_record patch_pins_moved $patch_pins
    eco_route_record patch_cells_removed $patch_removed
    eco_route_write_list patch_removed.txt $::eco_function_removed
}

# Kernel-feeding registers over 16 loads, as the Chase stage report of the
# input block lists them, are cloned; the repair below times the clones
# like any other new cell.
if {[env_var_exists_and_non_empty ECO_CLONE_LIST]} {
    source [file join [file dirname [info script]] eco_clone.tcl]
    set clone_cells [eco_clone_apply $::env(ECO_CLONE_LIST) 16]
    eco_route_record clone_cells_added [llength $clone_cells]
    eco_route_write_list clones.txt $clone_cells
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

eco_route_read_spef [eco_route_file before.spef]
set_propagated_clock [all_clocks]

# A change makes the timer estimate the nets of the changed cell again from
# placement, and every other net keeps its extracted parasitics.
est::set_parasitics_src placement

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 3}]
set slew_margin  [expr {[info exists ::env(ECO_ROUTE_SLEW_MARGIN)] ? $::env(ECO_ROUTE_SLEW_MARGIN) : 5}]
set cap_margin   [expr {[info exists ::env(ECO_ROUTE_CAP_MARGIN)]  ? $::env(ECO_ROUTE_CAP_MARGIN)  : 5}]

# The global router's incremental session stays closed during the repair,
# because it drops the wire of every net that a trial move touches, undone
# moves included (run eco-3). The nets to route are collected afterwards.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# On a routed block repair_timing switches to estimates from the global
# router's routes, which this OpenROAD rebuilds from the detailed wires and
# which miss a pin on some nets (RSZ-0074 on the ORFS gcd design). The routing check reads
# false while it runs, so that it keeps the placement estimate.
rename design_is_routed eco_route_design_is_routed
proc design_is_routed {args} {
    return 0
}

# Setup repair would take out hold buffers that the hold repair then puts
# back, so no buffer is removed.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
rename design_is_routed ""
rename eco_route_design_is_routed design_is_routed

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Only new and resized cells may move: every other cell, a reconnected one
# too, is held FIRM while the legalizer runs, and keeps its place.
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $states $name] ||
        [lindex [dict get $states $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    }
}

set held {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
if {[env_var_exists_and_non_empty ECO_ROUTE_MAX_DISPLACEMENT]} {
    detailed_placement -max_displacement $::env(ECO_ROUTE_MAX_DISPLACEMENT)
} else {
    detailed_placement
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Nets touched
# ------------------------------------------------------------------------------

# Every signal net on a new, removed, resized, moved or reconnected instance,
# before and after the change.
set after_states [eco_route_instance_states]
set touched [dict create]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name state} $after_states {
    if {![dict exists $states $name]} {
        incr added
    } elseif {[dict get $states $name] eq $state} {
        continue
    } else {
        lassign [dict get $states $name] old_master old_location
        lassign $state master location
        incr resized [expr {$old_master ne $master}]
        incr moved [expr {$old_location ne $location}]
        foreach {pin net} [lindex [dict get $states $name] 3] {
            dict set touched $net 1
        }
    }
    foreach {pin net} [lindex $state 3] {
        dict set touched $net 1
    }
}
dict for {name state} $states {
    if {![dict exists $after_states $name]} {
        incr removed
        foreach {pin net} [lindex $state 3] {
            dict set touched $net 1
        }
    }
}
eco_route_record cells_added $added
eco_route_record cells_removed $removed
eco_route_record cells_resized $resized
eco_route_record cells_moved $moved

# ------------------------------------------------------------------------------
# Fill and global routing
# ------------------------------------------------------------------------------

if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
    check_placement
}

# A net that only lost a pin keeps a wire that no longer matches its pins,
# so every touched net loses its wire and is routed again.
set routed_touched {}
dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend routed_touched $name
        grt::add_net_to_route $net
    }
}
eco_route_record nets_touched [llength $routed_touched]

# Congestion would make the router rip up nets outside the ECO, so it keeps
# to the touched nets and leaves any overflow to the detailed router. With
# no net touched there is nothing to route, and the later steps route none.
if {[llength $routed_touched] > 0} {
    global_route -allow_congestion -verbose
} else {
    puts "eco_route: no net touched, nothing to route"
}

set unguided {}
foreach name $routed_touched {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
        lappend unguided $name
    }
}
if {[llength $unguided] > 0} {
    error "eco_route: [llength $unguided] touched nets have no route guide: [lrange $unguided 0 9]"
}

# ------------------------------------------------------------------------------
# Wire check before detailed routing
# ------------------------------------------------------------------------------

set changed_wires [eco_route_changed_wires $signatures $touched]
eco_route_record wires_changed_global [llength $changed_wires]
if {[llength $changed_wires] > 0} {
    error "eco_route: [llength $changed_wires] nets outside the ECO lost or changed their wires: [lrange $changed_wires 0 9]"
}

eco_route_write_list touched.txt [dict keys $touched]
eco_route_write_list nets.txt $routed_touched
orfs_write_db [eco_route_file grt.odb]

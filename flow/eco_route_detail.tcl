# ==============================================================================
# eco_route_detail.tcl    Detailed routing of the nets the ECO touched
# ==============================================================================

# Third of the routing ECO's six steps, after flow/eco_route.tcl and ahead
# of the shape check of flow/eco_route_check.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route_common.tcl]
load_design [file tail [eco_route_file grt.odb]] $::env(ECO_ROUTE_SDC)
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

# ------------------------------------------------------------------------------
# Wires held fixed
# ------------------------------------------------------------------------------

# The router rips up any routed net near a violation, but never a net whose
# wire is FIXED, so every wire outside the ECO is written again as FIXED
# for the routing and as ROUTED after it. The encoder is driven from the
# decoder, entry by entry, and the result must equal the old wire in every
# entry but the wire type; a rule, colour or property that this copy does not
# carry stops the step.
proc eco_route_rewrite_wire {net type} {
    set wire [$net getWire]
    set count [$wire length]
    set opcodes {}
    set data {}
    for {set index 0} {$index < $count} {incr index} {
        lappend opcodes [$wire getOpcode $index]
        lappend data [$wire getData $index]
    }

    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    $decoder begin $wire
    $encoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $odb::dbWireDecoder_PATH {
                $encoder newPath [$decoder getLayer] $type
            } $odb::dbWireDecoder_SHORT {
                $encoder newPathShort [$decoder getJunctionValue] [$decoder getLayer] $type
            } $odb::dbWireDecoder_VWIRE {
                $encoder newPathVirtualWire [$decoder getJunctionValue] [$decoder getLayer] $type
            } $odb::dbWireDecoder_JUNCTION {
                set junction [$decoder getJunctionValue]
                if {[$decoder next] == $odb::dbWireDecoder_POINT_EXT} {
                    $encoder newPathExt $junction [lindex [$decoder getPoint_ext] 2] $type
                } else {
                    $encoder newPath $junction $type
                }
            } $odb::dbWireDecoder_POINT {
                $encoder addPoint {*}[$decoder getPoint]
            } $odb::dbWireDecoder_POINT_EXT {
                $encoder addPoint {*}[$decoder getPoint_ext]
            } $odb::dbWireDecoder_VIA {
                $encoder addVia [$decoder getVia]
            } $odb::dbWireDecoder_TECH_VIA {
                $encoder addTechVia [$decoder getTechVia]
            } $odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                $encoder addRect {*}[lrange $data $index [expr {$index + 3}]]
            } $odb::dbWireDecoder_ITERM {
                $encoder addITerm [$decoder getITerm]
            } $odb::dbWireDecoder_BTERM {
                $encoder addBTerm [$decoder getBTerm]
            } default {
                error "eco_route: net [$net getName] has a wire entry ($opcode) that is not copied"
            }
    }
    $encoder end

    # Path, short, junction and virtual wire entries carry the wire type.
    set type_bits [dict get {FIXED 0x40 ROUTED 0x60} $type]
    if {[$wire length] != $count} {
        error "eco_route: the copy of net [$net getName] has [$wire length] entries, not $count"
    }
    for {set index 0} {$index < $count} {incr index} {
        set old [lindex $opcodes $index]
        set new [$wire getOpcode $index]
        if {($old & 0x1f) in {0 1 2 13}} {
            set old [expr {($old & 0x1f) | $type_bits}]
        }
        if {$new != $old || [$wire getData $index] != [lindex $data $index]} {
            error "eco_route: the copy of net [$net getName] differs at entry $index"
        }
    }
}

# With no net touched (a block without misses inside the margins) the
# router is not started, since it would pass over the whole die for
# nothing (26 min and 39 GB on this block, run eco-route-1).
# ECO_ROUTE_HOLD_WIRES = 0 lets the router move other nets' wires too. A
# functional patch puts new cells among routed wires, and with every other
# wire held fixed 24 shorts and spacing faults stayed at its new pins
# (run eco11); the nets whose wires then change are counted, not refused.
set hold_wires [expr {![info exists ::env(ECO_ROUTE_HOLD_WIRES)] || $::env(ECO_ROUTE_HOLD_WIRES)}]

if {[llength $routed_touched] > 0} {
    set start [clock seconds]
    set held 0
    dict for {name signature} $signatures {
        if {$hold_wires && ![dict exists $touched $name]} {
            eco_route_rewrite_wire [$block findNet $name] FIXED
            incr held
        }
    }
    puts "eco_route: $held wires held FIXED in [expr {[clock seconds] - $start}] s"

    # Detailed routing with the flow's own settings.

    set arguments {}
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments OR_SEED -or_seed 1
    append_env_var arguments OR_K -or_k 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

    set start [clock seconds]
    detailed_route -output_drc [file rootname [eco_route_report_file]]_drc.rpt \
        -output_maze [eco_route_file maze.log] -verbose 1 {*}$arguments
    eco_route_record route_minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]

    dict for {name signature} $signatures {
        if {$hold_wires && ![dict exists $touched $name]} {
            eco_route_rewrite_wire [$block findNet $name] ROUTED
        }
    }
} else {
    puts "eco_route: no net touched, detailed routing not run"
    eco_route_record route_minutes 0
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set violations [expr {[llength $routed_touched] > 0 ? [drt::detailed_route_num_drvs] : 0}]
eco_route_record route_violations $violations

set unrouted [eco_route_unrouted $routed_touched]
eco_route_record nets_unrouted [llength $unrouted]

set changed_wires [eco_route_changed_wires $signatures $touched]
eco_route_record wires_changed [llength $changed_wires]
eco_route_write_list rerouted.txt $changed_wires
set outside [dict size [dict filter $signatures script {name signature} {expr {![dict exists $touched $name]}}]]
eco_route_record wires_kept [expr {$outside - [llength $changed_wires]}]

set failures {}
if {$violations != 0} {
    lappend failures "$violations routing violations remain"
}
if {[llength $unrouted] > 0} {
    lappend failures "[llength $unrouted] touched nets have no wire: [lrange $unrouted 0 9]"
}
if {$hold_wires && [llength $changed_wires] > 0} {
    lappend failures "the router changed the wires of [llength $changed_wires] nets outside the ECO:\
        [lrange $changed_wires 0 9]"
}
if {![design_is_routed]} {
    lappend failures "the block has unrouted nets"
}
if {[llength $failures] > 0} {
    orfs_write_db [eco_route_file failed.odb]
    error "eco_route: [join $failures {; }]"
}

# The router keeps the whole block in memory after it ends (40 GB at four
# threads on this block, run eco-route-1), and its checker builds its own copy,
# so the check of every shape runs in a session of its own
# (flow/eco_route_check.tcl), which writes the output database.
orfs_write_db [eco_route_file routed.odb]

# ==============================================================================
# eco_route_short.tcl    The routing ECO's shape check against a short
# ==============================================================================

# Run through the flow's 'run' target after make eco-route, on its output.
# A touched net gets a copy of a wire segment of an untouched net inside the
# check windows, and the windowed shape check of flow/eco_route_check.tcl
# must report a marker on both nets. The script fails when it does not.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. .. flow eco_route_common.tcl]
load_design $::env(ECO_ROUTE_OUT) $::env(ECO_ROUTE_SDC)
set block [ord::get_db_block]

set figures [eco_route_figures]
# The ECO's own verdict need not have passed: the planted short is judged
# against the input's markers whatever else the output holds.
if {![dict exists $figures drc_markers_touched_new]} {
    error "eco_route_short: the ECO's shape check and its verdict have not run on this output"
}
set touched [dict create]
foreach name [eco_route_read_list touched.txt] {
    dict set touched $name 1
}
set windows [eco_route_check_windows [dict keys $touched] [eco_route_check_margin]]

# ------------------------------------------------------------------------------
# Segment to copy
# ------------------------------------------------------------------------------

proc eco_route_short_inside {x y windows} {
    foreach window $windows {
        lassign $window x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# First straight segment of an untouched signal net on a signal layer with
# both ends inside a window.
set top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set bottom [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set victim ""
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || ![eco_route_signal_net $net] || [$net getWire] eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [$decoder getLayer]
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set last {}
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
            } else {
                set point [lrange [$decoder getPoint_ext] 0 1]
            }
            set level [$layer getRoutingLevel]
            if {$last ne "" && $point ne $last && $level >= $bottom && $level <= $top &&
                [eco_route_short_inside {*}$last $windows] && [eco_route_short_inside {*}$point $windows]} {
                set victim $net
                set segment [list $layer $last $point]
                break
            }
            set last $point
        }
    }
    if {$victim ne ""} {
        break
    }
}
set aggressor [$block findNet [lindex [eco_route_read_list nets.txt] 0]]
if {$victim eq "" || $aggressor eq "NULL" || [$aggressor getWire] eq "NULL"} {
    error "eco_route_short: no untouched segment inside the windows or no routed touched net"
}

# ------------------------------------------------------------------------------
# Short and check
# ------------------------------------------------------------------------------

lassign $segment layer start end
set encoder [odb::dbWireEncoder]
$encoder append [$aggressor getWire]
$encoder newPath $layer ROUTED
$encoder addPoint {*}$start
$encoder addPoint {*}$end
$encoder end
puts "eco_route_short: [$aggressor getName] given the [$layer getName] segment $start to $end of [$victim getName]"

# Only the windows that the copied segment meets are checked again: the
# others hold the ECO's output unchanged, which its own check has passed.
lassign $start sx sy
lassign $end ex ey
set box [list [expr {min($sx, $ex)}] [expr {min($sy, $ey)}] [expr {max($sx, $ex)}] [expr {max($sy, $ey)}]]
set fault_windows {}
foreach window $windows {
    lassign $window x1 y1 x2 y2
    lassign $box bx1 by1 bx2 by2
    if {$x1 <= $bx2 && $bx1 <= $x2 && $y1 <= $by2 && $by1 <= $y2} {
        lappend fault_windows $window
    }
}
set report [file rootname [eco_route_report_file]]_fault_short_drc.rpt
set markers [eco_route_shape_check $fault_windows $touched $report]
# The verdict counts a marker on a touched net only when the input lacks it
# (flow/eco_route_baseline.tcl), so the short must be new against that list.
set baseline [dict create]
foreach text [eco_route_read_list baseline_markers.txt] {
    dict set baseline $text 1
}
set found 0
foreach marker $markers {
    lassign $marker lines hit
    set sources [lsearch -inline -regexp $lines {^\s*srcs:}]
    if {$hit && [string first "net:[$aggressor getName]" $sources] >= 0 &&
        [string first "net:[$victim getName]" $sources] >= 0 &&
        ![dict exists $baseline [join $lines " | "]]} {
        puts "eco_route_short: [join $lines { }]"
        incr found
    }
}
if {$found == 0} {
    error "eco_route_short: the shape check missed the short between\
        [$aggressor getName] and [$victim getName] ($report)"
}
puts "eco_route_short: PASS, $found markers on the short in [llength $fault_windows] of [llength $windows] windows"

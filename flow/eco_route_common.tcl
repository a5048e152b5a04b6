# ==============================================================================
# eco_route_common.tcl    Procedures shared by the routing ECO's steps
# ==============================================================================

# ------------------------------------------------------------------------------
# File names
# ------------------------------------------------------------------------------

# Every file of one ECO run is named after its output database.
proc eco_route_file {suffix} {
    set stem [file rootname [file tail $::env(ECO_ROUTE_OUT)]]
    return $::env(RESULTS_DIR)/${stem}_$suffix
}

proc eco_route_report_file {} {
    return $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_ROUTE_OUT)]].rpt
}

# Figures go to one file of name and value lines, which each step extends
# and the report step turns into the table.
proc eco_route_record {name value} {
    set handle [open [eco_route_file figures.txt] a]
    puts $handle [list $name $value]
    close $handle
    puts "eco_route: $name $value"
}

proc eco_route_figures {} {
    set figures [dict create]
    set handle [open [eco_route_file figures.txt]]
    while {[gets $handle line] >= 0} {
        dict set figures {*}$line
    }
    close $handle
    return $figures
}

proc eco_route_write_list {suffix items} {
    set handle [open [eco_route_file $suffix] w]
    foreach item $items {
        puts $handle $item
    }
    close $handle
}

proc eco_route_read_list {suffix} {
    set handle [open [eco_route_file $suffix]]
    set items [split [string trimright [read $handle] \n] \n]
    close $handle
    return $items
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# A net's detailed wire as its entry count and a checksum of every entry's
# opcode and data, so that any change of a shape, a via or the order of
# either shows.
proc eco_route_wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set count [$wire length]
    set words {}
    for {set index 0} {$index < $count} {incr index} {
        lappend words [$wire getOpcode $index] [$wire getData $index]
    }
    return [list $count [zlib crc32 $words]]
}

proc eco_route_signal_net {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Signature of every routed signal and clock net, by name.
proc eco_route_wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![eco_route_signal_net $net]} {
            continue
        }
        set signature [eco_route_wire_signature $net]
        if {$signature ne ""} {
            dict set signatures [$net getName] $signature
        }
    }
    return $signatures
}

# Names of the nets outside the ECO whose wire differs from its signature.
proc eco_route_changed_wires {signatures touched} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name signature} $signatures {
        if {[dict exists $touched $name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL" || [eco_route_wire_signature $net] ne $signature} {
            lappend changed $name
        }
    }
    return $changed
}

# Names of the nets, among those given, that have no wire.
proc eco_route_unrouted {names} {
    set block [ord::get_db_block]
    set unrouted {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    return $unrouted
}

# ------------------------------------------------------------------------------
# Shape check windows
# ------------------------------------------------------------------------------

# Box of a net's pins and wire points, or an empty list for a net with
# neither. Via and patch shapes stay within the window margin of a point.
proc eco_route_net_box {net} {
    set xs {}
    set ys {}
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
        set terms [$net getTermBBox]
        lappend xs [$terms xMin] [$terms xMax]
        lappend ys [$terms yMin] [$terms yMax]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
            } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y
            } else {
                continue
            }
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

proc eco_route_boxes_meet {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Four tracks of the widest signal pitch, for the neighbours whose spacing a
# new wire sets, and 0.5 um more, well past the reach of any spacing rule on
# the signal layers of ASAP7 (0.075 um, corner spacing on M7). In database
# units.
proc eco_route_check_margin {} {
    set tech [ord::get_db_tech]
    set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set pitch 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
            set pitch [expr {max($pitch, [$layer getPitch])}]
        }
    }
    return [expr {4 * $pitch + round(0.5 * [$tech getDbUnitsPerMicron])}]
}

# Windows of the shape check: each named net's box grown by the margin,
# clipped to the die, and merged until no two windows meet.
proc eco_route_check_windows {names margin} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set windows {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [set box [eco_route_net_box $net]] eq ""} {
            continue
        }
        lassign $box x1 y1 x2 y2
        lappend windows [list \
            [expr {max($x1 - $margin, [$die xMin])}] [expr {max($y1 - $margin, [$die yMin])}] \
            [expr {min($x2 + $margin, [$die xMax])}] [expr {min($y2 + $margin, [$die yMax])}]]
    }

    set merged 1
    while {$merged} {
        set merged 0
        for {set i 0} {$i < [llength $windows] && !$merged} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $windows]} {incr j} {
                set a [lindex $windows $i]
                set b [lindex $windows $j]
                if {[eco_route_boxes_meet $a $b]} {
                    lassign $a ax1 ay1 ax2 ay2
                    lassign $b bx1 by1 bx2 by2
                    set windows [lreplace $windows $j $j]
                    lset windows $i [list [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] \
                        [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
                    set merged 1
                    break
                }
            }
        }
    }
    return $windows
}

# Router's shape check over each window, into one report. A marker on the
# border of two windows is counted once. Returns the markers, each as its
# report lines, and whether any source is a named net.
proc eco_route_shape_check {windows touched report} {
    set markers [dict create]
    set index 0
    foreach window $windows {
        incr index
        set part $report.$index
        file delete $part
        drt::check_drc -box $window -output_file $part -marker_name "ECO window $index"
        if {![file exists $part]} {
            error "eco_route: the shape check of window $index ($window) wrote no report"
        }
        set handle [open $part]
        set marker {}
        foreach line [split [read $handle] \n] {
            if {[string match "violation type:*" $line] && $marker ne ""} {
                dict set markers $marker 1
                set marker {}
            }
            if {[string trim $line] ne ""} {
                lappend marker $line
            }
        }
        if {$marker ne ""} {
            dict set markers $marker 1
        }
        close $handle
        file delete $part
    }

    set handle [open $report w]
    set result {}
    foreach marker [dict keys $markers] {
        puts $handle [join $marker \n]
        set hit 0
        foreach line $marker {
            if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
                foreach source [split [string trim $sources] " "] {
                    if {[string match net:* $source] && [dict exists $touched [string range $source 4 end]]} {
                        set hit 1
                    }
                }
            }
        }
        lappend result [list $marker $hit]
    }
    close $handle
    return $result
}

# ------------------------------------------------------------------------------
# Parasitics and misses
# ------------------------------------------------------------------------------

# One reading of the extracted parasitics for each corner of the design.
proc eco_route_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $::env(DESIGN_NAME).totCap
    eco_route_read_spef $spef
    set_propagated_clock [all_clocks]
}

proc eco_route_read_spef {spef} {
    if {[env_var_exists_and_non_empty CORNERS]} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# Worst slack and the count of failing endpoints or pins, every corner.
proc eco_route_misses {label} {
    set misses [dict create \
        setup_wns   [worst_slack -max] \
        setup_tns   [total_negative_slack -max] \
        setup_count [sta::endpoint_violation_count max] \
        hold_wns    [worst_slack -min] \
        hold_tns    [total_negative_slack -min] \
        hold_count  [sta::endpoint_violation_count min] \
        slew_count  [sta::max_slew_violation_count] \
        cap_count   [sta::max_capacitance_violation_count]]
    dict for {name value} $misses {
        eco_route_record ${label}_$name $value
    }
    return $misses
}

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

# Pieces of a net that the check must see: each pin, and each straight run
# of its wire between two points of one path (a via is a run of no length),
# each as a box grown by the margin and clipped to the die. Via and patch
# shapes stay within the margin of their point.
proc eco_route_net_pieces {net margin die} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set last {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
            } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint_ext] x y
            } else {
                if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                    set last {}
                }
                continue
            }
            if {$last eq ""} {
                lappend boxes [list $x $y $x $y]
            } else {
                lassign $last lx ly
                lappend boxes [list [expr {min($x, $lx)}] [expr {min($y, $ly)}] \
                    [expr {max($x, $lx)}] [expr {max($y, $ly)}]]
            }
            set last [list $x $y]
        }
    }
    set grown {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend grown [list \
            [expr {max($x1 - $margin, [$die xMin])}] [expr {max($y1 - $margin, [$die yMin])}] \
            [expr {min($x2 + $margin, [$die xMax])}] [expr {min($y2 + $margin, [$die yMax])}]]
    }
    return $grown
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

# Side of the square tiles that bound each window, in um. The checker keeps
# every worker of one call in memory until the call ends, so its memory
# follows a window's area: three windows of 20,646 um2 in all needed more
# than the machine had (run eco11b), so no window may be larger than one
# tile.
proc eco_route_check_tile {} {
    if {[info exists ::env(ECO_CHECK_TILE_UM)] && $::env(ECO_CHECK_TILE_UM) ne ""} {
        return $::env(ECO_CHECK_TILE_UM)
    }
    return 30
}

# Windows of the shape check. The die is cut into square tiles; each piece
# of a named net (eco_route_net_pieces) is cut at the tile edges, and each
# tile that holds part of a piece gives one window, the box of those parts.
# The windows together cover every piece and each lies inside one tile.
proc eco_route_check_windows {names margin} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set x0 [$die xMin]
    set y0 [$die yMin]
    set side [expr {round([eco_route_check_tile] * [$block getDbUnitsPerMicron])}]
    set tiles [dict create]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach piece [eco_route_net_pieces $net $margin $die] {
            lassign $piece x1 y1 x2 y2
            # Tiles that share more than an edge with the piece; a part of
            # no area would make the checker read the whole die.
            for {set i [expr {($x1 - $x0) / $side}]} {$i <= ($x2 - 1 - $x0) / $side} {incr i} {
                for {set j [expr {($y1 - $y0) / $side}]} {$j <= ($y2 - 1 - $y0) / $side} {incr j} {
                    set part [list \
                        [expr {max($x1, $x0 + $i * $side)}] [expr {max($y1, $y0 + $j * $side)}] \
                        [expr {min($x2, $x0 + ($i + 1) * $side)}] [expr {min($y2, $y0 + ($j + 1) * $side)}]]
                    set key [format %05d,%05d $j $i]
                    if {[dict exists $tiles $key]} {
                        lassign [dict get $tiles $key] tx1 ty1 tx2 ty2
                        lassign $part px1 py1 px2 py2
                        set part [list [expr {min($tx1, $px1)}] [expr {min($ty1, $py1)}] \
                            [expr {max($tx2, $px2)}] [expr {max($ty2, $py2)}]]
                    }
                    dict set tiles $key $part
                }
            }
        }
    }
    set windows {}
    foreach key [lsort [dict keys $tiles]] {
        lappend windows [dict get $tiles $key]
    }
    return $windows
}

# Grids of gcells under which the shape check reads each window. The
# checker works gcell by gcell and marks shapes that meet a gcell's edge
# which the router reported clean: on run eco12's output, five markers on
# net8714 lay 12 to 30 nm from a line of the flow's 0.57 um gcell grid, and
# none of them was marked under six other grids (a 10 um window around
# them held 5 markers under the flow's grid, none under five of the others
# and 3 elsewhere under the sixth). A shape that breaks a rule is marked under any grid,
# so a marker counts only when both grids give it. Each grid is its pitch
# and offset from the die's corner in nm; the pitches are not multiples of
# each other and the second is offset by half its pitch, which keeps their
# lines apart over most of the die.
proc eco_route_check_grids {} {
    return {{2430 0} {3030 1515}}
}

proc eco_route_check_set_grid {pitch_nm offset_nm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set step [expr {round($pitch_nm * [$block getDbUnitsPerMicron] / 1000.0)}]
    set offset [expr {round($offset_nm * [$block getDbUnitsPerMicron] / 1000.0)}]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        set grid [odb::dbGCellGrid_create $block]
    }
    $grid resetGrid
    $grid addGridPatternX [expr {[$die xMin] + $offset}] [expr {([$die dx] - $offset) / $step}] $step
    $grid addGridPatternY [expr {[$die yMin] + $offset}] [expr {([$die dy] - $offset) / $step}] $step
}

# Markers of one report file, each as its list of lines.
proc eco_route_read_markers {file} {
    set markers [dict create]
    set handle [open $file]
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
    return $markers
}

# Router's shape check over each window, into one report. The session's
# gcell grid is replaced (eco_route_check_grids), so a database must be
# written before this is called, never after. A window is read under the
# next grid only while the last one gave markers. A marker on the border of
# two windows is counted once. Returns the markers that every grid gives, each
# as its report lines and whether any source is a named net; the number
# that only some grids gave is in ::eco_route_grid_markers.
proc eco_route_shape_check {windows touched report} {
    set markers [dict create]
    set some [dict create]
    set index 0
    foreach window $windows {
        incr index
        lassign $window x1 y1 x2 y2
        if {$x2 <= $x1 || $y2 <= $y1} {
            error "eco_route: window $index ($window) has no area, and the checker would read the whole die"
        }
        set found {}
        foreach grid [eco_route_check_grids] {
            eco_route_check_set_grid {*}$grid
            set part $report.$index
            file delete $part
            set start [clock milliseconds]
            drt::check_drc -box $window -output_file $part -marker_name "ECO window $index grid [lindex $grid 0]"
            set rss ""
            regexp {VmRSS:\s+(\d+) kB} [exec cat /proc/[pid]/status] -> rss
            if {![file exists $part]} {
                error "eco_route: the shape check of window $index ($window) wrote no report"
            }
            set these [eco_route_read_markers $part]
            puts [format "eco_route: window %d of %d, grid of %d nm, checked in %.1f s, %d markers, resident %.2f GB" \
                $index [llength $windows] [lindex $grid 0] [expr {([clock milliseconds] - $start) / 1000.0}] \
                [dict size $these] [expr {$rss / 1048576.0}]]
            lappend found $these
            file delete $part
            # A marker counts only under every grid, so a window that one
            # grid leaves clean is not read again.
            if {[dict size $these] == 0} {
                break
            }
        }
        foreach marker [dict keys [lindex $found 0]] {
            set all [expr {[llength $found] == [llength [eco_route_check_grids]]}]
            foreach these [lrange $found 1 end] {
                if {![dict exists $these $marker]} {
                    set all 0
                }
            }
            if {$all} {
                dict set markers $marker 1
            } else {
                dict set some $marker 1
            }
        }
        foreach these [lrange $found 1 end] {
            foreach marker [dict keys $these] {
                if {![dict exists $markers $marker]} {
                    dict set some $marker 1
                }
            }
        }
    }
    set ::eco_route_grid_markers [dict size $some]
    puts "eco_route: [dict size $markers] markers under every grid, [dict size $some] under some grids only"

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

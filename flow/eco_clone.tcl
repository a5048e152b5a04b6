# ==============================================================================
# eco_clone.tcl    Kernel-feeding registers cloned down to 16 loads
# ==============================================================================

# Loads are counted as the Chase stage report counts them
# (scripts/chase_stages.tcl): through buffers and inverters to the first
# other cell or port.
proc eco_clone_is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![info exists ::eco_clone_repeater($master)]} {
        set cell [sta::find_liberty_cell $master]
        if {$cell eq "NULL" || $cell eq ""} {
            error "eco_clone: [$inst getName] ($master) has no Liberty cell"
        }
        set ::eco_clone_repeater($master) [expr {[$cell is_buffer] || [$cell is_inverter]}]
    }
    return $::eco_clone_repeater($master)
}

proc eco_clone_net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach sink [$net getITerms] {
        if {![$sink isOutputSignal]} {
            incr count [eco_clone_sink_loads $sink]
        }
    }
    return $count
}

proc eco_clone_sink_loads {sink} {
    set inst [$sink getInst]
    if {![eco_clone_is_repeater $inst]} {
        return 1
    }
    set count 0
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            incr count [eco_clone_net_loads [$out getNet]]
        }
    }
    return $count
}

# Registers over the limit, read from the MISS lines of a kernel_fanout.rpt
# written by the Chase stage report on the input block.
proc eco_clone_read_list {path} {
    set handle [open $path]
    set names {}
    set header 0
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\d+ registers, highest \d+ loads, (\d+) over the limit$} $line -> over]} {
            set header 1
        } elseif {[regexp {^\s*(\d+)\s+(\S+)\s+MISS$} $line -> loads name]} {
            lappend names $name
        }
    }
    close $handle
    if {!$header} {
        error "eco_clone: $path has no summary line"
    }
    if {[llength $names] != $over} {
        error "eco_clone: $path lists [llength $names] misses, its summary $over"
    }
    return $names
}

# A sink that leads to a scan input, directly or through repeaters (a hold
# buffer on the chain), stays with the register, so that the chains keep
# their order.
proc eco_clone_reaches_scan {sink} {
    if {[[$sink getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$sink getInst]
    if {![eco_clone_is_repeater $inst]} {
        return 0
    }
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            foreach next [[$out getNet] getITerms] {
                if {![$next isOutputSignal] && [eco_clone_reaches_scan $next]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# A sink of the register's output is a unit of the split: a cell, or a
# repeater with its whole tree when that fits under the limit. A larger
# repeater tree is opened, and its sinks become units behind the repeaters
# on their path.
proc eco_clone_units {net path limit} {
    set units {}
    foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} {
            continue
        }
        set inst [$sink getInst]
        set loads [eco_clone_sink_loads $sink]
        if {$loads <= $limit || ![eco_clone_is_repeater $inst]} {
            lappend units [list $loads $sink $path]
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend units {*}[eco_clone_units [$out getNet] [linsert $path end $inst] $limit]
            }
        }
    }
    return $units
}

proc eco_clone_pin {inst output} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "eco_clone: [$inst getName] has no signal [expr {$output ? "output" : "input"}]"
}

proc eco_clone_centre {inst iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

# A load moved to a clone needs only the polarity of its path: one copy of
# the path's last inverter when the path inverts, and none when it does not.
# The buffers stood for the loads that stay behind.
proc eco_clone_polarity {path} {
    set inverters {}
    foreach repeater $path {
        if {[[sta::find_liberty_cell [[$repeater getMaster] getName]] is_inverter]} {
            lappend inverters $repeater
        }
    }
    if {[llength $inverters] % 2} {
        return [lrange $inverters end end]
    }
    return {}
}

# Each register keeps as many of its loads as fit under the limit less one;
# the rest go, largest first, to clones of the register, each through a
# copy of an inverter where its path inverts. A clone is the register's own
# scan flop with the same data, clock and scan enable, stitched into the
# chain right after the register: the register's output feeds the first clone's scan input, each
# clone's output the next one's, and the last clone takes over the
# register's scan output. Each register and clone therefore keeps one load
# for the next scan input, and the last one the loads of the old scan path.
proc eco_clone_apply {path limit} {
    set block [ord::get_db_block]
    set capacity [expr {$limit - 1}]
    set added {}
    set clones 0
    foreach name [eco_clone_read_list $path] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_clone: no register $name"
        }
        set master [$inst getMaster]
        foreach pin {D CLK QN SI SE} {
            if {[$inst findITerm $pin] eq "NULL"} {
                error "eco_clone: $name ([$master getName]) has no pin $pin"
            }
            set net($pin) [[$inst findITerm $pin] getNet]
            if {$net($pin) eq "NULL"} {
                error "eco_clone: $name has no net on $pin"
            }
        }
        set out $net(QN)
        if {[llength [$out getBTerms]] > 0} {
            error "eco_clone: $name drives a port"
        }

        # First fit, largest first, each bin one load short of the limit
        set scan_units {}
        set scan_loads 0
        set units {}
        foreach unit [eco_clone_units $out {} $capacity] {
            lassign $unit loads sink unit_path
            if {$loads > $capacity} {
                error "eco_clone: [[$sink getInst] getName] behind $name carries $loads loads"
            }
            if {[eco_clone_reaches_scan $sink]} {
                lappend scan_units $unit
                incr scan_loads $loads
            } else {
                lappend units $unit
            }
        }
        set bins [list [list 0 {}]]
        foreach unit [lsort -integer -decreasing -index 0 $units] {
            set loads [lindex $unit 0]
            set placed 0
            for {set index 0} {$index < [llength $bins]} {incr index} {
                lassign [lindex $bins $index] used members
                if {$used + $loads <= $capacity} {
                    lset bins $index [list [expr {$used + $loads}] [linsert $members end $unit]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend bins [list $loads [list $unit]]
            }
        }

        # The old scan path goes to the last flop of the register's chain
        # section, which needs a clone of its own when it has no room.
        set last [expr {[llength $bins] - 1}]
        if {[lindex $bins $last 0] + $scan_loads > $limit} {
            lappend bins [list 0 {}]
            incr last
        }
        if {$last == 0} {
            continue
        }
        lset bins $last [list [expr {[lindex $bins $last 0] + $scan_loads}] \
                             [concat [lindex $bins $last 1] $scan_units]]

        # One clone per further bin, at the centre of its loads
        set drivers [list $out]
        set previous $out
        for {set index 1} {$index < [llength $bins]} {incr index} {
            set members [lindex $bins $index 1]
            set clone_name "${name}_clone$index"
            set clone [odb::dbInst_create $block $master $clone_name]
            set clone_net [odb::dbNet_create $block "${clone_name}_qn"]
            [$clone findITerm D] connect $net(D)
            [$clone findITerm CLK] connect $net(CLK)
            [$clone findITerm SE] connect $net(SE)
            [$clone findITerm SI] connect $previous
            [$clone findITerm QN] connect $clone_net
            set previous $clone_net
            lappend drivers $clone_net
            lappend added $clone_name
            incr clones

            # Inverter copies, one for each path prefix in this bin
            set copies [dict create]
            set served [dict create]
            foreach unit $members {
                lassign $unit loads sink unit_path
                set net_out $clone_net
                set prefix {}
                foreach repeater [eco_clone_polarity $unit_path] {
                    lappend prefix [$repeater getName]
                    if {![dict exists $copies $prefix]} {
                        set copy_name "[$repeater getName]_clone$index"
                        set copy [odb::dbInst_create $block [$repeater getMaster] $copy_name]
                        set copy_net [odb::dbNet_create $block "${copy_name}_out"]
                        [eco_clone_pin $copy 0] connect $net_out
                        [eco_clone_pin $copy 1] connect $copy_net
                        dict set copies $prefix [list $copy $copy_net]
                        lappend added $copy_name
                    }
                    lassign [dict get $copies $prefix] copy net_out
                    dict lappend served $prefix $sink
                }
                $sink disconnect
                $sink connect $net_out
                dict lappend served {} $sink
            }
            dict for {prefix entry} $copies {
                eco_clone_centre [lindex $entry 0] [dict get $served $prefix]
            }
            eco_clone_centre $clone [dict get $served {}]
        }

        # The register and each clone within the limit, scan inputs counted
        foreach driver $drivers {
            set loads [eco_clone_net_loads $driver]
            if {$loads > $limit} {
                error "eco_clone: [$driver getName] behind $name drives $loads loads after the split"
            }
        }
        unset net
    }

    # A leaf of the clock tree would carry up to twice its sinks with the
    # clones on it, so the clones of each leaf hang on a copy of the leaf's
    # buffer, fed like the buffer itself.
    set leaves [dict create]
    foreach name $added {
        set inst [$block findInst $name]
        if {[$inst findITerm CLK] ne "NULL"} {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
    }
    set leaf_copies 0
    dict for {leaf members} $leaves {
        set driver ""
        foreach iterm [[$block findNet $leaf] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco_clone: clock net $leaf has no driver"
        }
        set cell [sta::find_liberty_cell [[$driver getMaster] getName]]
        if {$cell eq "NULL" || $cell eq "" || ![$cell is_buffer]} {
            continue
        }
        set copy_name "[$driver getName]_clone"
        set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
        set copy_net [odb::dbNet_create $block "${leaf}_clone"]
        $copy_net setSigType CLOCK
        [eco_clone_pin $copy 0] connect [[eco_clone_pin $driver 0] getNet]
        [eco_clone_pin $copy 1] connect $copy_net
        set pins {}
        foreach inst $members {
            set pin [$inst findITerm CLK]
            $pin disconnect
            $pin connect $copy_net
            lappend pins $pin
        }
        eco_clone_centre $copy $pins
        lappend added $copy_name
        incr leaf_copies
    }

    global_connect
    puts "eco_clone: $clones scan clones, [expr {[llength $added] - $clones - $leaf_copies}] inverter copies and $leaf_copies clock leaf buffers added"
    return $added
}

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

# Each register keeps its scan output and as many of its other loads as fit
# under the limit; the rest go, largest first, to non-scan clones with the
# same data and clock, with copies of the repeaters on their paths. A clone
# captures the register's data in the functional mode, and in the shift
# mode it captures the functional data, since it is on no chain.
proc eco_clone_apply {path limit master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_clone: no master $master_name"
    }
    set added {}
    set clones 0
    foreach name [eco_clone_read_list $path] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_clone: no register $name"
        }
        set data  [[$inst findITerm D] getNet]
        set clock [[$inst findITerm CLK] getNet]
        set out   [[$inst findITerm QN] getNet]
        if {$data eq "NULL" || $clock eq "NULL" || $out eq "NULL"} {
            error "eco_clone: $name lacks a data, clock or output net"
        }
        if {[llength [$out getBTerms]] > 0} {
            error "eco_clone: $name drives a port"
        }

        # First fit, largest first; the scan path stays on the register
        set kept 0
        set units {}
        foreach unit [eco_clone_units $out {} $limit] {
            lassign $unit loads sink unit_path
            if {$loads > $limit} {
                error "eco_clone: [[$sink getInst] getName] behind $name carries $loads loads"
            }
            if {[eco_clone_reaches_scan $sink]} {
                incr kept $loads
            } else {
                lappend units $unit
            }
        }
        set bins [list [list $kept {}]]
        foreach unit [lsort -integer -decreasing -index 0 $units] {
            set loads [lindex $unit 0]
            set placed 0
            for {set index 0} {$index < [llength $bins]} {incr index} {
                lassign [lindex $bins $index] used members
                if {$used + $loads <= $limit} {
                    lset bins $index [list [expr {$used + $loads}] [linsert $members end $unit]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend bins [list $loads [list $unit]]
            }
        }

        # One clone per further bin, at the centre of its loads
        for {set index 1} {$index < [llength $bins]} {incr index} {
            set members [lindex $bins $index 1]
            set clone_name "${name}_clone$index"
            set clone [odb::dbInst_create $block $master $clone_name]
            set clone_net [odb::dbNet_create $block "${clone_name}_qn"]
            [$clone findITerm D] connect $data
            [$clone findITerm CLK] connect $clock
            [$clone findITerm QN] connect $clone_net
            lappend added $clone_name
            incr clones

            # Repeater copies, one for each path prefix in this bin
            set copies [dict create]
            set served [dict create]
            foreach unit $members {
                lassign $unit loads sink unit_path
                set net $clone_net
                set prefix {}
                foreach repeater $unit_path {
                    lappend prefix [$repeater getName]
                    if {![dict exists $copies $prefix]} {
                        set copy_name "[$repeater getName]_clone$index"
                        set copy [odb::dbInst_create $block [$repeater getMaster] $copy_name]
                        set copy_net [odb::dbNet_create $block "${copy_name}_out"]
                        [eco_clone_pin $copy 0] connect $net
                        [eco_clone_pin $copy 1] connect $copy_net
                        dict set copies $prefix [list $copy $copy_net]
                        lappend added $copy_name
                    }
                    lassign [dict get $copies $prefix] copy net
                    dict lappend served $prefix $sink
                }
                $sink disconnect
                $sink connect $net
                dict lappend served {} $sink
            }
            dict for {prefix entry} $copies {
                eco_clone_centre [lindex $entry 0] [dict get $served $prefix]
            }
            eco_clone_centre $clone [dict get $served {}]
        }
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
    puts "eco_clone: $clones clones of $master_name, [expr {[llength $added] - $clones - $leaf_copies}] repeater copies and $leaf_copies clock leaf buffers added"
    return $added
}

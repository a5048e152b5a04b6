# ==============================================================================
# layout_units.tcl    Cell boxes by unit for the layout picture
# ==============================================================================

# Run in openroad through the flow's 'run' target with SCD_DB, SCD_UNITS and
# SCD_UNIT_BOXES. layout_units.py draws the listing with klayout.

if {![file exists $::env(SCD_DB)]} {
    puts "layout_units: FAIL, no database $::env(SCD_DB)"
    exit 1
}
read_db $::env(SCD_DB)
set block [ord::get_db_block]
set units $::env(SCD_UNITS)

# ------------------------------------------------------------------------------
# Cells named inside a unit
# ------------------------------------------------------------------------------

# Taps, fill, the clock tree and the reset synchronizers belong to no unit.
# A macro is listed on its own.
set macros {}
set by_name 0
set by_wire 0
set by_neighbour 0
set frontier {}
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$inst isPlaced]} {
        puts "layout_units: FAIL, $name is not placed"
        exit 1
    }
    if {[$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
            || [regexp {^(clkbuf|clkload|clock_balance)} $name]} {
        set unit($inst) none
        continue
    }
    if {[regexp {^(u_[a-z_]+)[./]} $name -> prefix]} {
        if {$prefix in $units} {
            set unit($inst) $prefix
            lappend frontier $inst
            incr by_name
        } else {
            set unit($inst) none
        }
        continue
    }
    lappend pending $inst
}

# Synthesis names most gates by number, but many keep the name of the wire
# they drive.
foreach inst $pending {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        if {[regexp {^(u_[a-z_]+)[./]} [$net getName] -> prefix] && $prefix in $units} {
            set unit($inst) $prefix
            lappend frontier $inst
            incr by_wire
            break
        }
    }
}

# ------------------------------------------------------------------------------
# Other cells by their nearest named neighbour
# ------------------------------------------------------------------------------

# Clock, reset and scan-enable nets reach every unit, so nets with more
# than 32 pins carry no unit to their cells. A net takes the unit of its
# driver where that is known, because scan chains cross between units.
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [info exists visited($net)]} {
                continue
            }
            set visited($net) 1
            if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
                continue
            }
            set owner $unit($inst)
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [info exists unit([$driver getInst])]} {
                set owner $unit([$driver getInst])
            }
            if {$owner eq "none"} {
                continue
            }
            foreach neighbour [$net getITerms] {
                set other [$neighbour getInst]
                if {![info exists unit($other)] && ![[$other getMaster] isBlock]} {
                    set unit($other) $owner
                    lappend next $other
                    incr by_neighbour
                }
            }
        }
    }
    set frontier $next
}

# ------------------------------------------------------------------------------
# Listing
# ------------------------------------------------------------------------------

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach name [concat $units none] {
    set count($name) 0
}
set out [open $::env(SCD_UNIT_BOXES) w]
puts $out "die [box_text [$block getDieArea]]"
foreach inst $macros {
    puts $out "macro [box_text [$inst getBBox]] [$inst getName]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [expr {[info exists unit($inst)] ? $unit($inst) : "none"}]
    incr count($name)
    puts $out "cell $name [box_text [$inst getBBox]]"
}
foreach name [concat $units none] {
    puts $out "unit $name $count($name)"
}
close $out

puts "layout_units: cells assigned by name $by_name, by wire $by_wire, by neighbour $by_neighbour"
set status 0
foreach name [concat $units none] {
    puts [format "layout_units: %-12s %7d cells" $name $count($name)]
    if {$count($name) == 0 && $name ne "none"} {
        puts "layout_units: FAIL, unit $name has no cells"
        set status 1
    }
}
exit $status

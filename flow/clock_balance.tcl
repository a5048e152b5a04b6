# ==============================================================================
# clock_balance.tcl    Delay chains up to the latest clock group
# ==============================================================================

# The tree builder balances each clock net on its own, so a small gated
# group ends well before a large one, and the ungated flops and register
# files before both. Each group that lies short of the target gets a chain
# of buffers ahead of its clock gate, and the ungated sinks of a leaf net get
# one behind the leaf. Arrivals are read at the slow corner and the chains
# are sized in three rounds. The target is the mean arrival of the latest
# group on the built tree, read in the first round, unless SCD_BALANCE_TARGET
# gives one in ps or SCD_BALANCE_QUANTILE a share of the sinks below it.
# With the clock gates cloned by region the groups end close together, and
# the fixed 510 ps of the uncloned tree would only add delay.

set ::scd_balance_target    [expr {[info exists ::env(SCD_BALANCE_TARGET)] ? $::env(SCD_BALANCE_TARGET) : ""}]
set ::scd_balance_quantile  [expr {[info exists ::env(SCD_BALANCE_QUANTILE)] ? $::env(SCD_BALANCE_QUANTILE) : 1.0}]
set ::scd_balance_tolerance 20.0
set ::scd_balance_master    [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::scd_balance_driver    [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::scd_balance_count     0

# Slow-corner clock arrivals at every clock sink, by pin name.
proc scd_read_arrivals {} {
    set ::scd_arrivals [dict create]
    foreach pin [get_pins -hierarchical {*/CLK */rclk */wclk}] {
        dict set ::scd_arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
}

proc scd_arrival {iterm} {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![dict exists $::scd_arrivals $name]} {
        error "clock_balance.tcl: no arrival for $name"
    }
    return [dict get $::scd_arrivals $name]
}

# Sinks of one clock gate's output, through its tree's buffers. The
# builder's dummy loads clock nothing and are left out.
proc scd_gated_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set master [[$term getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
            foreach output [[$term getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[scd_gated_sinks [$output getNet]]
                }
            }
        } elseif {[[$term getMTerm] getName] in {CLK rclk wclk}} {
            lappend sinks $term
        }
    }
    return $sinks
}

# A clock net reached from the core clock port through buffers alone. With
# insertion delay on, the builder puts the ungated flops on a tree of its
# own (core_clk_regs), whose nets the main flow's name match would miss.
proc scd_ungated_net {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {[$bterm getName] eq "core_clk"}]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
}

# A chain of buffers placed at (x, y), from the net of the given loads' driver
# to the loads.
proc scd_delay_chain {loads length x y} {
    set block [ord::get_db_block]
    set source [[lindex $loads 0] getNet]
    foreach load $loads {
        $load disconnect
    }
    set previous $source
    for {set stage 0} {$stage < $length} {incr stage} {
        set name "clock_balance_[incr ::scd_balance_count]"
        # The last buffer drives the loads, which on a leaf are up to 20
        # flops and a register file.
        set master $::scd_balance_master
        if {$stage == $length - 1 && [llength $loads] > 1} {
            set master $::scd_balance_driver
        }
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "${name}_clk"]
        $previous setSigType CLOCK
        [$buffer findITerm Y] connect $previous
    }
    foreach load $loads {
        $load connect $previous
    }
}

proc scd_balance_round {round} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    scd_read_arrivals

    # Each gate's group is judged by the mean arrival of its sinks, and is
    # delayed at the gate's clock pin.
    set plans {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        if {[scd_clock_port [$inst findITerm CLK]] ne "core_clk"} {
            continue
        }
        set sinks [scd_gated_sinks [[$inst findITerm GCLK] getNet]]
        if {![llength $sinks]} {
            continue
        }
        set sum 0.0
        foreach sink $sinks {
            set sum [expr {$sum + [scd_arrival $sink]}]
        }
        set mean [expr {$sum / [llength $sinks]}]
        lappend plans [list [list [$inst findITerm CLK]] $mean [$inst getLocation] [llength $sinks]]
    }

    # Ungated flops and register files, by the leaf net that clocks them. Each
    # register file gets a chain of its own, placed at its clock pins, because
    # a chain's last buffer shared between the two register files at a band
    # end and flops 30 um away gave those clock pins 186 ps of slew at TT.
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![scd_ungated_net $net]} {
            continue
        }
        set groups [dict create]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set name [[$inst getMaster] getName]
            if {[string match ICG* $name] || [[$term getMTerm] getName] ni {CLK rclk wclk}} {
                continue
            }
            set key [expr {[[$inst getMaster] isBlock] ? [$inst getName] : "flops"}]
            dict lappend groups $key $term
        }
        dict for {key loads} $groups {
            set sum 0.0
            set x 0
            set y 0
            foreach term $loads {
                set sum [expr {$sum + [scd_arrival $term]}]
                set box [$term getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set count [llength $loads]
            lappend plans [list $loads [expr {$sum / $count}] [list [expr {$x / $count}] [expr {$y / $count}]] $count]
        }
    }

    # A buffer's delay is taken as 30 ps, at the top of its range, so that a
    # group falls short rather than past the target, and each round adds what
    # the one before left short.
    # The target is the group mean below which the given share of the sinks
    # lies, all of them by default.
    if {$::scd_balance_target eq ""} {
        set total 0
        foreach plan $plans {
            incr total [lindex $plan 3]
        }
        set covered 0
        foreach plan [lsort -real -index 1 $plans] {
            incr covered [lindex $plan 3]
            set ::scd_balance_target [expr {ceil([lindex $plan 1])}]
            if {$covered >= $::scd_balance_quantile * $total} {
                break
            }
        }
    }
    puts [format "clock_balance.tcl: round %d, target %.0f ps" $round $::scd_balance_target]

    set inserted 0
    set groups 0
    foreach plan $plans {
        lassign $plan loads mean location
        set short [expr {$::scd_balance_target - $mean}]
        if {$short < $::scd_balance_tolerance} {
            continue
        }
        set length [expr {max(1, int(round($short / 30.0)))}]
        scd_delay_chain $loads $length {*}$location
        incr inserted $length
        incr groups
    }
    puts "clock_balance.tcl: round $round, $groups groups delayed by $inserted buffers"
}

scd_balance_round 1
scd_balance_round 2
scd_balance_round 3
estimate_parasitics -placement

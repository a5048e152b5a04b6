# ==============================================================================
# clock_repair.tcl    Register file clocks, constraints and repair after CTS
# ==============================================================================

source $::env(SCD_FLOW)/setup.tcl

# ------------------------------------------------------------------------------
# Register clock pins on upper tree nets
# ------------------------------------------------------------------------------

# The tree builder can leave a flop on an upper net of its tree beside the
# buffers of the next level: in run pass-6 u_store.capture_llr[77] hung on
# a BUFx8 that drove twelve leaf buffers, 36 um from it, and read 153 ps of
# clock slew at TT. A replay of this stage with a count after each step
# finds the pin there straight after clock_tree_synthesis. Each such pin
# moves to the nearest leaf below its net, where it also takes its
# neighbours' latency.
proc scd_tree_buffer {term} {
    return [string match clkbuf_* [[$term getInst] getName]]
}

proc scd_register_clock {term} {
    set master [[[$term getInst] getMaster] getName]
    return [expr {[[$term getMTerm] getName] eq "CLK" &&
                  ([string match SDFH* $master] || [string match DFF* $master])}]
}

proc scd_tree_leaves {net} {
    set leaves {}
    set upper 0
    set registers 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        if {[scd_tree_buffer $term]} {
            set upper 1
            foreach output [[$term getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[scd_tree_leaves [$output getNet]]
                }
            }
        } elseif {[scd_register_clock $term]} {
            set registers 1
        }
    }
    if {$registers && !$upper} {
        lappend leaves $net
    }
    return $leaves
}

# With the gates cloned by region, the root tree's leaves can clock gates
# alone, so an upper net with no register leaf below falls back to those.
proc scd_gate_leaves {net} {
    set leaves {}
    set upper 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [scd_tree_buffer $term]} {
            set upper 1
            foreach output [[$term getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[scd_gate_leaves [$output getNet]]
                }
            }
        }
    }
    if {!$upper} {
        lappend leaves $net
    }
    return $leaves
}

proc scd_upper_clock_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set registers {}
        set upper 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            if {[scd_tree_buffer $term]} {
                set upper 1
            } elseif {[scd_register_clock $term]} {
                lappend registers $term
            }
        }
        if {$upper} {
            lappend pins {*}$registers
        }
    }
    return $pins
}

proc scd_term_centre {term} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set upper_pins [scd_upper_clock_pins]
puts "clock_repair.tcl: [llength $upper_pins] register clock pins on upper tree nets"
foreach term $upper_pins {
    set net [$term getNet]
    lassign [scd_term_centre $term] pin_x pin_y
    set best ""
    set best_distance 0
    set leaves [scd_tree_leaves $net]
    if {![llength $leaves]} {
        set leaves [scd_gate_leaves $net]
    }
    foreach leaf $leaves {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            lassign [scd_term_centre $driver] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "clock_repair.tcl: no leaf below [$net getName] for [[$term getInst] getName]"
    }
    $term disconnect
    $term connect $best
    puts [format "clock_repair.tcl: %s/CLK from %s to leaf %s, %.1f um from its driver" \
        [[$term getInst] getName] [$net getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
puts "clock_repair.tcl: [llength [scd_upper_clock_pins]] register clock pins left on upper tree nets"

# ------------------------------------------------------------------------------
# Register clock pins far from their leaf
# ------------------------------------------------------------------------------

# The builder can also hang a flop on a leaf whose buffer stands far from
# it: in run pass-7 u_chase.stage7_magnitude_copy[169] sat 132 um from its
# leaf buffer, beside six flops of that leaf, and read 83.35 ps of clock
# slew at TT, while no other register clock pin was more than 64 um from its
# leaf. A pin more than 50 um from its leaf buffer moves to the nearest leaf
# of the same tree (below the same clock gate or port) when that leaf is
# less than half as far.
proc scd_tree_roots {} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm GCLK] getNet]
            if {$net ne "NULL"} {
                lappend roots $net
            }
        }
    }
    foreach port {core_clk apb_pclk} {
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        if {$net ne "NULL"} {
            lappend roots $net
        }
    }
    return $roots
}

proc scd_leaf_driver_centre {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [scd_term_centre $term]
        }
    }
    return {}
}

set far_limit [expr {50.0 * $dbu}]
set far_moved 0
foreach root [scd_tree_roots] {
    set leaves {}
    foreach leaf [scd_tree_leaves $root] {
        set centre [scd_leaf_driver_centre $leaf]
        if {[llength $centre]} {
            lappend leaves [list $leaf {*}$centre]
        }
    }
    foreach entry $leaves {
        lassign $entry leaf leaf_x leaf_y
        foreach term [$leaf getITerms] {
            if {![$term isInputSignal] || ![scd_register_clock $term]} {
                continue
            }
            lassign [scd_term_centre $term] pin_x pin_y
            set own [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
            if {$own <= $far_limit} {
                continue
            }
            set best ""
            set best_distance $own
            foreach other $leaves {
                lassign $other other_net x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance < $best_distance} {
                    set best $other_net
                    set best_distance $distance
                }
            }
            if {$best eq "" || $best_distance >= $own / 2.0} {
                continue
            }
            $term disconnect
            $term connect $best
            incr far_moved
            puts [format "clock_repair.tcl: %s/CLK from %s (%.1f um) to %s (%.1f um)" \
                [[$term getInst] getName] [$leaf getName] [expr {double($own) / $dbu}] \
                [$best getName] [expr {double($best_distance) / $dbu}]]
        }
    }
}
puts "clock_repair.tcl: $far_moved register clock pins moved to a nearer leaf"

# ------------------------------------------------------------------------------
# Register file clock pins
# ------------------------------------------------------------------------------

# The register leaves below a clock net: nets of the tree, followed through
# its buffers, that clock flops directly. The builder's separate tree for the
# clock gates and its delay nets clock no flop, and are passed over because
# they run ahead of the flops.
proc scd_leaf_nets {net} {
    set leaves {}
    set clocks_flops 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[scd_leaf_nets [$output getNet]]
                }
            }
        } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
            set clocks_flops 1
        }
    }
    if {$clocks_flops} {
        lappend leaves $net
    }
    return $leaves
}

proc scd_driver_centre {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set box [[$term getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

foreach entry $::scd_detached_clocks {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_distance 0
    foreach leaf [scd_leaf_nets [$block findNet $net_name]] {
        set centre [scd_driver_centre $leaf]
        if {![llength $centre]} {
            continue
        }
        set distance [expr {abs([lindex $centre 0] - $pin_x) + abs([lindex $centre 1] - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best [$block findNet $net_name]
    }
    $iterm connect $best
    puts [format "clock_repair.tcl: %s/%s on %s, %.1f um from its driver" \
        $inst_name $pin [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again on the built tree, and once more
# after the delay chains have moved that mean.
set ::clock_tree_built 1
read_sdc $::env(SCD_SDC)

# ------------------------------------------------------------------------------
# Latency levelling
# ------------------------------------------------------------------------------

source $::env(SCD_FLOW)/clock_balance.tcl

# ------------------------------------------------------------------------------
# Scan chain ends
# ------------------------------------------------------------------------------

# Chain ends are port registers; those on late Chase subtrees change places
# with flops clocked near the port registers' mean.
estimate_parasitics -placement
source $::env(SCD_FLOW)/scan_ends.tcl
source $::env(SCD_FLOW)/scan_hops.tcl
read_sdc $::env(SCD_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

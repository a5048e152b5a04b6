# ==============================================================================
# scan_stitch.tcl    Scan chains stitched by placed location
# ==============================================================================

source $::env(SCD_FLOW)/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
# Port buffers take the smallest buffer in the flops' flavour.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc scd_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net for a pin, made when the pin is left open.
proc scd_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# A port buffer placed at the port, between the port's net and a new net.
proc scd_port_buffer {port_name master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set box   [$bterm getBBox]
    set core  [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    set buffer [odb::dbInst_create $block $master "scan_port_buffer_$port_name"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A net that drives nothing goes, with its drivers, back to the first net that
# still has other loads.
proc scd_drop_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        } else {
            return
        }
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend inputs [$term getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            scd_drop_unloaded $input
        }
    }
}

# ------------------------------------------------------------------------------
# Flops by clock domain
# ------------------------------------------------------------------------------

set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [scd_clock_port [$inst findITerm CLK]]
    switch $port {
        core_clk { lappend core_flops $inst }
        apb_pclk { lappend apb_flops $inst }
        default  { error "scan_stitch.tcl: [$inst getName] is clocked from '$port'" }
    }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Flops that share a clock net (one clock gate's output, or the ungated
# clock) hang on one subtree after the clock tree, while neighbours on two
# subtrees can see 200 ps of skew, which every shift path between them must
# cover in hold buffers. Each chain therefore takes whole clock groups as far
# as possible: groups are ordered west to east by their centre and cut into
# chains of equal length.
#
# A Chase stage's group spans the die, so a walk by height alone hops across
# it between rows (2,682 shift nets over 50 um in run fp-ends, the slowest
# slews of the block). Each group is cut into upright strips instead, walked
# north and south in turn, with the strip width that balances the strips'
# length against the hops across a strip. Of the four ways into a group (east
# or west, north or south first), the walk takes the one that starts nearest
# the previous group's last flop. On one placement this took the hops over
# 40 um from 394 (a fixed turn of direction per group) to 380; the rest lie
# inside groups, and scan_hops.tcl buffers them.
proc scd_group_order {flops} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {net members} $groups {
        set sum 0
        foreach inst $members {
            incr sum [lindex [scd_centre $inst] 0]
        }
        lappend keyed [list [expr {$sum / [llength $members]}] $net]
    }

    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set order {}
    foreach entry [lsort -integer -index 0 $keyed] {
        set members [dict get $groups [lindex $entry 1]]
        set xs {}
        set ys {}
        foreach inst $members {
            lassign [scd_centre $inst] x y
            lappend xs $x
            lappend ys $y
        }
        set west  [tcl::mathfunc::min {*}$xs]
        set width [expr {[tcl::mathfunc::max {*}$xs] - $west + 1}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
        set strip [expr {sqrt(2.0 * $width * $height / [llength $members])}]
        set strip [expr {max(2.0 * $dbu, min(40.0 * $dbu, $strip))}]

        set strips [dict create]
        foreach inst $members x $xs y $ys {
            dict lappend strips [expr {int(($x - $west) / $strip)}] [list $y $x $inst]
        }

        # Walks in each of the four directions; the nearest start wins
        set best {}
        set best_distance -1
        foreach eastward {1 0} {
            foreach north {1 0} {
                set columns [lsort -integer [dict keys $strips]]
                if {!$eastward} {
                    set columns [lreverse $columns]
                }
                set walk {}
                set upward $north
                foreach column $columns {
                    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
                    foreach item [lsort -integer $direction -index 0 [dict get $strips $column]] {
                        lappend walk [lindex $item 2]
                    }
                    set upward [expr {!$upward}]
                }
                set distance 0
                if {[llength $order]} {
                    lassign [scd_centre [lindex $order end]] last_x last_y
                    lassign [scd_centre [lindex $walk 0]] first_x first_y
                    set distance [expr {abs($last_x - $first_x) + abs($last_y - $first_y)}]
                }
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $walk
                    set best_distance $distance
                }
            }
        }
        lappend order {*}$best
    }
    return $order
}

set core_order [scd_group_order $core_flops]
set core_count [llength $core_order]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $core_count / 15}]
    set last  [expr {($chain + 1) * $core_count / 15 - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains [scd_group_order $apb_flops]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# The first pass, after global placement, adds the port buffers. The pass
# before the clock tree finds them and stitches the chains again in the same
# order rule on the legal placement.
set restitch [expr {[$block findInst "scan_port_buffer_scan_in\[0\]"] ne "NULL"}]
if {$restitch} {
    foreach inst [concat $core_flops $apb_flops] {
        [$inst findITerm SI] disconnect
    }
}

set chain 0
foreach order $chains {
    if {![llength $order]} {
        error "scan_stitch.tcl: chain $chain is empty"
    }

    if {$restitch} {
        set in_buffer [$block findInst "scan_port_buffer_scan_in\[$chain\]"]
        set previous [[$in_buffer findITerm Y] getNet]
    } else {
        set in_buffer [scd_port_buffer "scan_in\[$chain\]" $buffer_master]
        [$in_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$in_buffer findITerm Y] connect $previous
    }

    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [scd_pin_net $inst QN]
    }

    if {$restitch} {
        set out_buffer [$block findInst "scan_port_buffer_scan_out\[$chain\]"]
        [$out_buffer findITerm A] disconnect
        [$out_buffer findITerm A] connect $previous
    } else {
        # The RTL ties scan_out low. The port moves to a net of its own,
        # driven through a buffer by the chain, and a tie cell left without
        # loads goes.
        set out_term [$block findBTerm "scan_out\[$chain\]"]
        set tie_net  [$out_term getNet]
        set out_net  [odb::dbNet_create $block "scan_out_buffered_$chain"]
        $out_term connect $out_net
        set out_buffer [scd_port_buffer "scan_out\[$chain\]" $buffer_master]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm Y] connect $out_net
        if {$tie_net ne "NULL"} {
            scd_drop_unloaded $tie_net
        }
    }

    puts "scan_stitch.tcl: chain $chain has [llength $order] flops"
    incr chain
}

# Nets that only a chain loaded before the second pass now drive nothing.
if {$restitch} {
    set dropped 0
    foreach inst [concat $core_flops $apb_flops] {
        set net [[$inst findITerm QN] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            [$inst findITerm QN] disconnect
            odb::dbNet_destroy $net
            incr dropped
        }
    }
    puts "scan_stitch.tcl: chains stitched again, $dropped unloaded flop outputs freed"
}

# Port buffers, and the repair buffers of global placement, join the supplies.
global_connect

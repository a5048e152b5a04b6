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
# as possible, and the chains are cut in equal lengths from one walk over
# every group.
#
# Inside a group the walk goes from flop to nearest flop, since a walk by
# height alone hops across a Chase stage's group between rows (2,682 shift
# nets over 50 um in run fp-ends). Each group offers four walks, from its
# south-west, north-west, south-east and north-east flop. The walk starts
# with the westernmost group and then takes, of every group left and its
# four walks, the one that starts nearest the last flop. On one placement
# the earlier order (upright strips walked north and south in turn, groups
# taken west to east) left 388 hops over 40 um, 211 inside groups and 164
# between them, and 81.7 mm of hops in all; this order leaves 104 (82 and
# 8) and 54.6 mm. scan_hops.tcl buffers the long hops that remain.
proc scd_nearest_walk {members start} {
    set points [dict create]
    foreach inst $members {
        dict set points $inst [scd_centre $inst]
    }
    set walk [list $start]
    lassign [dict get $points $start] last_x last_y
    dict unset points $start
    while {[dict size $points]} {
        set best ""
        set best_distance 0
        dict for {inst centre} $points {
            lassign $centre x y
            set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        lappend walk $best
        lassign [dict get $points $best] last_x last_y
        dict unset points $best
    }
    return $walk
}

proc scd_group_walks {members} {
    set corners {}
    foreach sign_x {1 1 -1 -1} sign_y {1 -1 1 -1} {
        set best ""
        set best_key 0
        foreach inst $members {
            lassign [scd_centre $inst] x y
            set key [expr {$sign_x * $x + $sign_y * $y}]
            if {$best eq "" || $key < $best_key} {
                set best $inst
                set best_key $key
            }
        }
        lappend corners $best
    }
    return [lmap corner $corners {scd_nearest_walk $members $corner}]
}

proc scd_group_order {flops} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }

    # Each group's four walks with the centre of each walk's first flop
    set walks [dict create]
    set starts [dict create]
    set first ""
    set first_x 0
    dict for {net members} $groups {
        set sum 0
        foreach inst $members {
            incr sum [lindex [scd_centre $inst] 0]
        }
        set centre [expr {$sum / [llength $members]}]
        if {$first eq "" || $centre < $first_x} {
            set first $net
            set first_x $centre
        }
        set group_walks [scd_group_walks $members]
        dict set walks $net $group_walks
        dict set starts $net [lmap walk $group_walks {scd_centre [lindex $walk 0]}]
    }

    set order [lindex [dict get $walks $first] 0]
    dict unset walks $first
    while {[dict size $walks]} {
        lassign [scd_centre [lindex $order end]] last_x last_y
        set best_net ""
        set best_walk 0
        set best_distance 0
        dict for {net group_walks} $walks {
            set index 0
            foreach start [dict get $starts $net] {
                lassign $start x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$best_net eq "" || $distance < $best_distance} {
                    set best_net $net
                    set best_walk $index
                    set best_distance $distance
                }
                incr index
            }
        }
        lappend order {*}[lindex [dict get $walks $best_net] $best_walk]
        dict unset walks $best_net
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

# ------------------------------------------------------------------------------
# Output registers
# ------------------------------------------------------------------------------

if {!$restitch} {
    source $::env(SCD_FLOW)/output_fence.tcl
}

# Port buffers, and the repair buffers of global placement, join the supplies.
global_connect

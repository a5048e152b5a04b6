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

# Chains 0 to 14 take vertical strips of the core domain with equal flop
# counts, west to east. Each chain runs north along the west half of its strip
# and back south along the east half, so both ends lie near the south edge.
# Chain 15 takes the APB domain in the same way.
proc scd_strip_order {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [scd_centre $inst] x y
        lappend keyed [list $x $y $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set up   [lsort -integer -increasing -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $keyed $half end]]
    set order {}
    foreach entry [concat $up $down] {
        lappend order [lindex $entry 2]
    }
    return $order
}

set keyed {}
foreach inst $core_flops {
    lappend keyed [list [lindex [scd_centre $inst] 0] $inst]
}
set keyed [lsort -integer -index 0 $keyed]
set core_count [llength $keyed]
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $core_count / 15}]
    set last  [expr {($chain + 1) * $core_count / 15 - 1}]
    set strip {}
    foreach entry [lrange $keyed $first $last] {
        lappend strip [lindex $entry 1]
    }
    lappend chains [scd_strip_order $strip]
}
lappend chains [scd_strip_order $apb_flops]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set chain 0
foreach order $chains {
    if {![llength $order]} {
        error "scan_stitch.tcl: chain $chain is empty"
    }

    set in_buffer [scd_port_buffer "scan_in\[$chain\]" $buffer_master]
    [$in_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$in_buffer findITerm Y] connect $previous

    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [scd_pin_net $inst QN]
    }

    # The RTL ties scan_out low. The port moves to a net of its own, driven
    # through a buffer by the chain, and a tie cell left without loads goes.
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

    puts "scan_stitch.tcl: chain $chain has [llength $order] flops"
    incr chain
}

# Port buffers, and the repair buffers of global placement, join the supplies.
global_connect

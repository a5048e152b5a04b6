# ==============================================================================
# scan_hops.tcl    Buffers on long scan hops
# ==============================================================================

# Sourced by clock_repair.tcl once the chain ends are final, ahead of the
# repair and detailed placement that legalize the new buffers.
#
# A hop from one flop's QN to the next flop's SI can cross a clock group
# that lies in two parts, or follow a chain end to its new place. In run
# pass-6 a 112 um hop carried 27.9 fF of wire at sign-off (0.25 fF per um of
# hop) and its SDFHx1 driver read 0.3985 ns at SS, while the global routes'
# estimate kept it inside the repair target. The SS Liberty gives an SDFHx1
# output 0.32 ns at about 27 fF, about 105 um of such a hop. Every hop longer
# than SCD_SCAN_HOP_MAX (40 um, well under half that) is driven through a
# BUFx4 placed at its driver, which then drives only its own loads.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set hop_max [expr {[info exists ::env(SCD_SCAN_HOP_MAX)] ? $::env(SCD_SCAN_HOP_MAX) : 40.0}]
set hop_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if {$hop_master eq "NULL"} {
    error "scan_hops.tcl: no BUFx4_ASAP7_75t_L in the libraries"
}

proc scd_pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# ------------------------------------------------------------------------------
# Hops by length
# ------------------------------------------------------------------------------

set hops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
        error "scan_hops.tcl: [$inst getName]/SI is not connected"
    }
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [scd_pin_centre $driver] driver_x driver_y
    lassign [scd_pin_centre $scan_input] input_x input_y
    set length [expr {double(abs($driver_x - $input_x) + abs($driver_y - $input_y)) / $dbu}]
    lappend hops [list $length $driver $scan_input]
}
set hops [lsort -real -decreasing -index 0 $hops]
if {![llength $hops]} {
    error "scan_hops.tcl: no scan hops found"
}

puts [format "scan_hops.tcl: %d hops, longest %.1f um" [llength $hops] [lindex $hops 0 0]]
foreach hop [lrange $hops 0 9] {
    lassign $hop length driver scan_input
    puts [format "scan_hops.tcl:   %6.1f um  %s/%s (%s) to %s/SI" $length \
        [[$driver getInst] getName] [[$driver getMTerm] getName] \
        [[[$driver getInst] getMaster] getName] [[$scan_input getInst] getName]]
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

set buffered 0
foreach hop $hops {
    lassign $hop length driver scan_input
    if {$length <= $hop_max} {
        break
    }
    set name "scan_hop_buffer_[incr buffered]"
    set buffer [odb::dbInst_create $block $hop_master $name]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set net [$scan_input getNet]
    $scan_input disconnect
    [$buffer findITerm A] connect $net
    set hop_net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $hop_net
    $scan_input connect $hop_net
}
global_connect
puts [format "scan_hops.tcl: %d hops over %.0f um buffered" $buffered $hop_max]

# ==============================================================================
# clock_gates.tcl    Clock gates cloned by region ahead of the tree
# ==============================================================================

# A Chase stage gate clocks up to 1,444 flops over the whole core, so the
# builder hangs a tree of four or five levels behind an ICGx1, and every
# smaller group is then delayed to match it. Here each core clock gate whose
# flops spread over more than SCD_GATE_SPAN um, or number more than
# SCD_GATE_SINKS, is cloned once per region, and every gate stands at the
# centre of its own flops. The fan-out then lies in the ungated tree, which
# all groups share.

source $::env(SCD_FLOW)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set gate_span  [expr {[info exists ::env(SCD_GATE_SPAN)] ? $::env(SCD_GATE_SPAN) : 60.0}]
set gate_sinks [expr {[info exists ::env(SCD_GATE_SINKS)] ? $::env(SCD_GATE_SINKS) : 128}]

proc scd_sink_centre {term} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sinks split at the median of their longer side until each region is small
# and compact enough.
proc scd_split_region {sinks span_limit count_limit} {
    set xs {}
    set ys {}
    foreach term $sinks {
        lassign [scd_sink_centre $term] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set count [llength $sinks]
    if {$count < 48 || ($width + $height <= $span_limit && $count <= $count_limit)} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach term $sinks x $xs y $ys {
        lappend keyed [list [expr {$axis ? $y : $x}] $term]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {$count / 2}]
    set low {}
    set high {}
    foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
        lappend low [lindex $entry 1]
    }
    foreach entry [lrange $keyed $half end] {
        lappend high [lindex $entry 1]
    }
    return [concat [scd_split_region $low $span_limit $count_limit] \
                   [scd_split_region $high $span_limit $count_limit]]
}

proc scd_place_at_centre {inst sinks} {
    set x 0
    set y 0
    foreach term $sinks {
        lassign [scd_sink_centre $term] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set count [llength $sinks]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x / $count - $width / 2}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Gates by region
# ------------------------------------------------------------------------------

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        [scd_clock_port [$inst findITerm CLK]] eq "core_clk"} {
        lappend gates $inst
    }
}

set cloned 0
set split 0
foreach inst $gates {
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set sinks {}
    foreach term [$output getITerms] {
        if {[$term isInputSignal]} {
            lappend sinks $term
        }
    }
    if {![llength $sinks]} {
        continue
    }
    set regions [scd_split_region $sinks $gate_span $gate_sinks]
    scd_place_at_centre $inst [lindex $regions 0]
    if {[llength $regions] == 1} {
        continue
    }
    incr split

    # Each further region gets a copy of the gate on the same clock, enable
    # and test pins, and a clock net of its own.
    set index 0
    foreach region [lrange $regions 1 end] {
        incr index
        set name "[$inst getName]_region$index"
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                [$clone findITerm [[$term getMTerm] getName]] connect [$term getNet]
            }
        }
        set net [odb::dbNet_create $block "[$output getName]_region$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach term $region {
            $term disconnect
            $term connect $net
        }
        scd_place_at_centre $clone $region
        incr cloned
    }
}
puts "clock_gates.tcl: [llength $gates] core clock gates, $split split by region, $cloned clones added"

# ------------------------------------------------------------------------------
# Enable nets
# ------------------------------------------------------------------------------

# A split gate's enable now runs to every region of the die. In a trial
# without this step the enable pins of the clones read -1,259 ps at SS after
# the tree, so design repair buffers those nets before the tree is built.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper

# ------------------------------------------------------------------------------
# Scan chains and register file pins
# ------------------------------------------------------------------------------

source $::env(SCD_FLOW)/clock.tcl

# ==============================================================================
# check_floorplan.tcl    Floorplan and scan rules on the placed block
# ==============================================================================

# Run through the flow's 'run' target, which provides the flow's variables.
# SCD_CHECK_ODB names the placed database (default 3_place.odb) and
# SCD_FLOORPLAN_ODB the floorplan (default 2_floorplan.odb).

source $::env(SCD_FLOW)/setup.tcl

set placed_file    $::env(RESULTS_DIR)/3_place.odb
set floorplan_file $::env(RESULTS_DIR)/2_floorplan.odb
if {[info exists ::env(SCD_CHECK_ODB)]} {
    set placed_file $::env(SCD_CHECK_ODB)
}
if {[info exists ::env(SCD_FLOORPLAN_ODB)]} {
    set floorplan_file $::env(SCD_FLOORPLAN_ODB)
}

set failures {}
proc fail {message} {
    global failures
    puts "FAIL $message"
    lappend failures $message
}
proc pass {message} {
    puts "PASS $message"
}

proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# ------------------------------------------------------------------------------
# Utilisation at the floorplan
# ------------------------------------------------------------------------------

# Cells, taps and macros over the core, as sign-off counts them, from the
# floorplan after the scan swap.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_file
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_core  [$floorplan_block getCoreArea]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$floorplan_core dx]) * [$floorplan_core dy]}]
set utilisation [expr {100.0 * $used / $core_area}]
if {abs($utilisation - 54.0) <= 2.0} {
    pass [format "utilisation %.1f%% at the floorplan (54%% +/- 2)" $utilisation]
} else {
    fail [format "utilisation %.1f%% at the floorplan, planned 54%% +/- 2" $utilisation]
}
odb::dbDatabase_destroy $floorplan_db

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

read_db $placed_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

if {[$die dy] * 10 == [$die dx] * 16} {
    pass "die [microns [$die dx]] x [microns [$die dy]] um, exactly 1.6 times as tall as wide"
} else {
    fail "die [microns [$die dx]] x [microns [$die dy]] um is not 1.6 times as tall as wide"
}

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

# The edge of a macro that holds its signal pins, from the placed pin shapes.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distances [list \
            west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict incr edges $nearest
    }
    if {[dict size $edges] != 1} {
        return "several ($edges)"
    }
    return [lindex [dict keys $edges] 0]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_pitch   [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set m4_offset  [expr {round(0.012 * [$block getDbUnitsPerMicron])}]
set band_depth [expr {round(36.0 * [$block getDbUnitsPerMicron])}]
set halo_x     [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y     [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]

set macros {}
foreach inst [scd_register_files] {
    set column [scd_tile_column $inst]
    dict set macros $column $inst
    set name [$inst getName]
    set box  [$inst getBBox]

    # Band
    if {$column < 4} {
        set in_band [expr {[$box yMax] <= [$core yMax] && [$box yMin] >= [$core yMax] - $band_depth}]
        set band north
    } else {
        set in_band [expr {[$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMin] + $band_depth}]
        set band south
    }
    if {$in_band} {
        pass "column $column in the $band band"
    } else {
        fail "column $column ($name) is not in the $band band"
    }

    # Orientation: the router reaches every pin only with the macro's rows
    # parallel to the standard-cell rows (make macro-access).
    if {[$inst getOrient] in {R0 MY MX R180}} {
        pass "column $column stands [$inst getOrient], rows parallel to the cell rows"
    } else {
        fail "column $column ($name) is turned [$inst getOrient], where the router reaches no pin"
    }

    # Pin edge towards the core centre
    set edge [pin_edge $inst]
    switch $edge {
        west    { set faces [expr {$centre_x < [$box xMin]}] }
        east    { set faces [expr {$centre_x > [$box xMax]}] }
        south   { set faces [expr {$centre_y < [$box yMin]}] }
        north   { set faces [expr {$centre_y > [$box yMax]}] }
        default { set faces 0 }
    }
    if {$faces} {
        pass "column $column pins on its $edge edge, facing the core centre ([$inst getOrient])"
    } else {
        fail "column $column pins on its $edge edge do not face the core centre ([$inst getOrient])"
    }

    # Grid: pins on M4 tracks upright, and on M5 tracks across where the pin
    # edge is horizontal, with the corner on the site grid.
    set m5_pitch  $m4_pitch
    set m5_offset $m4_offset
    set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_offset) % $m4_pitch != 0} {
            set on_grid 0
        }
        if {$edge in {north south} && (([$pin xMin] + [$pin xMax]) / 2 - $m5_offset) % $m5_pitch != 0} {
            set on_grid 0
        }
    }
    if {$on_grid} {
        pass "column $column on the site grid with every pin on its tracks"
    } else {
        fail "column $column ($name) is off the site grid or has pins off their tracks"
    }

    # Pin channel
    set channel 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            continue
        }
        set area [$blockage getBBox]
        switch $edge {
            east  { set beside [expr {[$area xMin] == [$box xMax] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]}]
                    set depth  [expr {[$area xMax] - [$area xMin]}] }
            west  { set beside [expr {[$area xMax] == [$box xMin] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]}]
                    set depth  [expr {[$area xMax] - [$area xMin]}] }
            north { set beside [expr {[$area yMin] == [$box yMax] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]}]
                    set depth  [expr {[$area yMax] - [$area yMin]}] }
            south { set beside [expr {[$area yMax] == [$box yMin] && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax]}]
                    set depth  [expr {[$area yMax] - [$area yMin]}] }
            default { set beside 0 }
        }
        if {$beside && $depth >= round(5.0 * [$block getDbUnitsPerMicron])} {
            set channel $depth
        }
    }
    if {$channel} {
        pass "column $column has a [microns $channel] um channel along its pin edge"
    } else {
        fail "column $column ($name) has no channel along its pin edge"
    }

    # Row keep-out
    set clear 1
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo_x && [$area xMax] > [$box xMin] - $halo_x &&
            [$area yMin] < [$box yMax] + $halo_y && [$area yMax] > [$box yMin] - $halo_y} {
            set clear 0
        }
    }
    if {$clear} {
        pass "column $column keeps rows [microns $halo_x] um away across and [microns $halo_y] um upright"
    } else {
        fail "column $column ($name) has rows inside its keep-out"
    }
}
if {[dict size $macros] != 8} {
    fail "found [dict size $macros] register files, expected columns 0 to 7"
}

# West to east in column order within each band
foreach band {{0 1 2 3} {4 5 6 7}} {
    set previous ""
    foreach column $band {
        if {![dict exists $macros $column]} {
            continue
        }
        set x [[[dict get $macros $column] getBBox] xMin]
        if {$previous ne "" && $x <= $previous} {
            fail "column $column is not east of column [expr {$column - 1}]"
        }
        set previous $x
    }
}

# ------------------------------------------------------------------------------
# Block pins
# ------------------------------------------------------------------------------

proc port_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} { lappend edges west }
            if {[$box xMax] == [$die xMax]} { lappend edges east }
            if {[$box yMin] == [$die yMin]} { lappend edges south }
            if {[$box yMax] == [$die yMax]} { lappend edges north }
        }
    }
    return [lsort -unique $edges]
}

set wrong_edge 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    switch -glob $name {
        llr_in_*  { set planned west }
        dec_out_* { set planned east }
        default   { set planned south }
    }
    set edges [port_edge $bterm]
    if {$edges ne $planned} {
        fail "pin $name is on '$edges', planned $planned"
        incr wrong_edge
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                fail "pin $name is on [[$box getTechLayer] getName], above M7"
            }
        }
    }
}
if {!$wrong_edge} {
    pass "$signal_pins signal pins on their edges: LLR input west, decoded output east, the rest south"
}

set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs($clock_x - $die_middle) <= [$block getDbUnitsPerMicron]} {
    pass "core_clk at [microns $clock_x] um, the middle of the south edge"
} else {
    fail "core_clk at [microns $clock_x] um, not the middle of the south edge ([microns $die_middle])"
}

# ------------------------------------------------------------------------------
# Routing layers and supply pins
# ------------------------------------------------------------------------------

if {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) in {M1 M2}} {
    pass "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
} else {
    fail "signal routing set to $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned M1 to M7"
}

foreach net_name {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    if {$layers eq "M7"} {
        pass "$net_name pins on M7"
    } else {
        fail "$net_name pins on '$layers', planned M7"
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain is followed from its scan_in port, through the port buffer and the
# SI pins, to its scan_out port. After the clock tree and routing, repair and
# hold buffers stand on the shift nets, and a flop's output also feeds its
# functional loads, so the next SI pin or the port is searched breadth first
# through single-input buffers and inverters.
proc scan_successor {net port_name} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next_frontier {}
        foreach candidate $frontier {
            foreach bterm [$candidate getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [$bterm getName] eq $port_name} {
                    return [list out ""]
                }
            }
            foreach iterm [$candidate getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list si $iterm]
                }
            }
            foreach iterm [$candidate getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} {
                    continue
                }
                set output [[$iterm getInst] findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next_frontier [$output getNet]
                }
            }
        }
        set frontier $next_frontier
    }
    return [list none ""]
}

set chained 0
set on_chain [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set domains {}
    set reached_out 0
    set steps 0
    while {$net ne "NULL" && $steps < 100000} {
        incr steps
        lassign [scan_successor $net "scan_out\[$chain\]"] kind iterm
        if {$kind eq "out"} {
            set reached_out 1
            break
        }
        if {$kind eq "none"} {
            break
        }
        set inst [$iterm getInst]
        lappend flops $inst
        dict set on_chain [$inst getName] $chain
        dict set domains [scd_clock_port [$inst findITerm CLK]] 1
        set net [[$inst findITerm QN] getNet]
    }
    if {!$reached_out || ![llength $flops]} {
        fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
        continue
    }
    incr chained [llength $flops]

    set planned [expr {$chain == 15 ? "apb_pclk" : "core_clk"}]
    if {[dict keys $domains] ne $planned} {
        fail "chain $chain is clocked from '[dict keys $domains]', planned $planned"
    }
    set last [lindex $flops end]
    if {[string match "*u_*sync*" [$last getName]] || [string match DFFASR* [[$last getMaster] getName]]} {
        fail "chain $chain ends on synchroniser stage [$last getName]"
    }
    pass "chain $chain: [llength $flops] flops from $planned, ends on [$last getName]"
}

# Full scan: every flip-flop and latch of the kit is on a chain, but the
# synchronizer stages, which keep their asynchronous clear and no scan.
set scan_flops 0
set synchronizers 0
set off_chain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
        continue
    }
    if {[string match SDFH* $master]} {
        incr scan_flops
    }
    if {[dict exists $on_chain $name]} {
        continue
    }
    if {[string match DFFASR* $master] && [regexp {(^|\.)u_[a-z_]*sync\.} $name]} {
        incr synchronizers
        continue
    }
    lappend off_chain "$name ($master)"
}
if {$chained == $scan_flops} {
    pass "all $scan_flops scan flops are on a chain"
} else {
    fail "$chained of $scan_flops scan flops are on a chain"
}
if {[llength $off_chain]} {
    fail "[llength $off_chain] flops besides the $synchronizers synchronizer stages are on no chain,\
          first [join [lrange $off_chain 0 9] {, }]"
} else {
    pass "every flop but the $synchronizers synchronizer stages is on a chain"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
    puts "check_floorplan.tcl: [llength $failures] failures"
    exit 1
}
puts "check_floorplan.tcl: every floorplan and scan rule holds"

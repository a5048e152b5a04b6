# ==============================================================================
# eco.tcl    Timing ECO on the routed and filled block, by threshold swaps
# ==============================================================================

# Run through the flow's 'run' target, before flow/eco_apply.tcl. Reads
# 5_3_fillcell.odb, times it against parasitics extracted from the routed
# wires, chooses threshold swaps that repair setup and hold, and writes them
# to 5_4_eco_swaps.txt; flow/eco_apply.tcl makes them on a fresh copy of the
# routed block and writes 5_route.odb for the finishing stage.
#
# The three threshold flavours of each ASAP7 cell differ only in their
# threshold implant: size, pins and blockages are the same, so a swap leaves
# every wire legal and the block is not routed again. Buffers and resized
# cells would need the detailed router on the whole block, and its memory
# grows towards the machine's 47 GB within the first fifth of one pass over
# a routed block (runs eco-1 and eco-2), so the ECO makes no such change.
#
# Setup: the resizer's threshold move (repair_timing -sequence vt_swap)
# speeds up cells on failing paths. Hold: a cell on a path that fails hold
# goes to its next slower flavour when every path through it keeps the setup
# margin. The resizer and the global router drop the detailed wires of every
# net that a swap touches in this session (1,711 nets left open in run
# eco-3), so this session's database is never written: the swaps are made
# again on a fresh copy by flow/eco_apply.tcl, which checks that no wire
# goes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Instance names
# ------------------------------------------------------------------------------

source $::env(SCD_FLOW)/eco_common.tcl
puts "eco: [scd_rename_port_buffers] instances renamed"

# ------------------------------------------------------------------------------
# Parasitics of the routed wires, one reading for each corner
# ------------------------------------------------------------------------------

# A swap makes the timer drop the parasitics of the cell's nets and estimate
# them again from placement (with the layer values of the flow), so the
# extracted ones are read again after the setup repair, at the end of each
# hold round and before the last reading: the wires themselves never change.
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
proc scd_read_spef {spef} {
    if {[env_var_exists_and_non_empty CORNERS]} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}
scd_read_spef $spef
set_propagated_clock [all_clocks]

proc scd_eco_slack {label} {
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    puts [format "eco: %-7s setup %8.1f ps  hold %8.1f ps  setup TNS %10.1f ps  hold TNS %10.1f ps" \
        $label $setup $hold [total_negative_slack -max] [total_negative_slack -min]]
    return [list $setup $hold]
}
lassign [scd_eco_slack before] setup hold

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 3}]

# Every instance's master before the swaps, for the outline check.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Threshold flavours
# ------------------------------------------------------------------------------

# ASAP7 names a cell's flavour in its last suffix: _SL (fastest), _L, _R.
proc scd_flavour_step {master_name direction} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
        return ""
    }
    set order {SL L R}
    set index [lsearch $order $flavour]
    set index [expr {$direction eq "slower" ? $index + 1 : $index - 1}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set master [[ord::get_db] findMaster "$stem[lindex $order $index]"]
    if {$master eq "NULL"} {
        return ""
    }
    if {[info exists ::env(DONT_USE_CELLS)]} {
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern [$master getName]]} {
                return ""
            }
        }
    }
    return $master
}

# The timer's instance for a database instance, found by its name.
proc scd_sta_inst {inst} {
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
        error "eco: no single timing instance for [$inst getName]"
    }
    return $cell
}

# Worst setup slack through any output pin of an instance.
proc scd_inst_setup {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects [scd_sta_inst $inst] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# A swap tells the global router that the cell's nets changed, which needs
# its grid; the incremental session gives it one and, at its end, updates
# the guides of those nets. The detailed wires are not touched.
global_route -start_incremental

if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap" \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
    scd_read_spef $spef
    lassign [scd_eco_slack setup] setup hold
}

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# Each round takes the paths that fail hold by endpoint, and on each path the
# first cell (from the endpoint back) whose slower flavour keeps both the
# setup margin through it and a better hold slack at the endpoint.
# A swap changes the timing graph, so what each failing path needs is read
# before the first swap of a round, and each endpoint is timed afresh.
proc scd_hold_slack {endpoint} {
    set object [get_pins -quiet $endpoint]
    if {$object eq ""} {
        set object [get_ports $endpoint]
    }
    return [get_property [lindex [find_timing_paths -path_delay min -to $object] 0] slack]
}

# The points of a path include its clock tree; a cell that drives a clock
# net is never swapped.
proc scd_clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set clock_cells 0
foreach inst [$block getInsts] {
    incr clock_cells [scd_clock_cell $inst]
}
if {$clock_cells == 0} {
    error "eco: no cell drives a net marked as clock"
}
puts "eco: $clock_cells cells drive clock nets and keep their flavour"

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The driver of a net over its slew limit goes to its next faster flavour,
# one step a round; a faster driver only shortens setup paths. These drivers
# keep their flavour through the hold rounds, which may slow other cells of
# the same paths.
proc scd_slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -format end
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            error "eco: slew report line not read: $line"
        }
        lappend pins $pin
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "eco: [llength $pins] slew violators read, the timer counts [sta::max_slew_violation_count]"
    }
    return $pins
}

proc scd_slew_driver {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        return ""
    }
    if {[get_property $pin direction] eq "output"} {
        return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        return [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
    return ""
}

set slew_fixed [dict create]
set slew_swaps 0
set violators [scd_slew_violators]
puts "eco: [llength $violators] pins over their slew limit"
for {set round 0} {$round < 2 && [llength $violators]} {incr round} {
    set drivers [dict create]
    foreach pin $violators {
        set inst [scd_slew_driver $pin]
        if {$inst ne "" && ![scd_clock_cell $inst]} {
            dict set drivers [$inst getName] $inst
        }
    }
    set swapped 0
    dict for {name inst} $drivers {
        set new [scd_flavour_step [[$inst getMaster] getName] faster]
        if {$new eq ""} {
            continue
        }
        $inst swapMaster $new
        dict set slew_fixed $name 1
        incr swapped
    }
    incr slew_swaps $swapped
    scd_read_spef $spef
    set violators [scd_slew_violators]
    puts "eco: slew round $round, $swapped drivers swapped, [llength $violators] pins over their slew limit"
    if {$swapped == 0} {
        break
    }
}
puts "eco: $slew_swaps threshold swaps for slew"
lassign [scd_eco_slack slew] setup hold


set hold_swaps 0
for {set round 0} {$round < 20 && $hold < $hold_margin} {incr round} {
    set failing {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                      -group_path_count 5000 -endpoint_path_count 1] {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![scd_clock_cell $inst] && [lsearch -exact $cells $inst] < 0} {
                set cells [linsert $cells 0 $inst]
            }
        }
        lappend failing [list [get_full_name [get_property $path endpoint]] $cells]
    }
    set swapped 0
    foreach entry $failing {
        lassign $entry endpoint cells
        set start_slack [scd_hold_slack $endpoint]
        if {$start_slack >= $hold_margin} {
            continue
        }
        foreach inst $cells {
            if {[dict exists $slew_fixed [$inst getName]]} {
                continue
            }
            set old [$inst getMaster]
            set new [scd_flavour_step [$old getName] slower]
            if {$new eq ""} {
                continue
            }
            $inst swapMaster $new
            if {[scd_inst_setup $inst] >= $setup_margin && [scd_hold_slack $endpoint] > $start_slack &&
                [worst_slack -max] >= min($setup, $setup_margin)} {
                incr swapped
                break
            }
            $inst swapMaster $old
        }
    }
    incr hold_swaps $swapped
    scd_read_spef $spef
    lassign [scd_eco_slack "hold $round"] setup hold
    if {$swapped == 0} {
        break
    }
}
puts "eco: $hold_swaps threshold swaps for hold"
global_route -end_incremental
scd_read_spef $spef

# ------------------------------------------------------------------------------
# Outline check
# ------------------------------------------------------------------------------

# Every changed instance must keep its outline and every pin's shapes.
set changes 0
set flavours [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco: instance $name was added"
    }
    set old [$db findMaster [dict get $before $name]]
    set new [$inst getMaster]
    if {$old eq $new} {
        continue
    }
    scd_check_same_outline $name $old $new
    regexp {_(SL|L|R)$} [$new getName] -> flavour
    dict incr flavours $flavour
    incr changes
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco: [expr {[dict size $before] - [llength [$block getInsts]]}] instances were removed"
}
puts "eco: $changes cells changed flavour, outlines and pins kept ($flavours)"

set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match "CORE*" [$master getType]]} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "eco: SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}]]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

scd_eco_slack after

set handle [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
puts $handle "# Threshold swaps of the timing ECO (flow/eco.tcl): instance, new master."
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before $name]} {
        puts $handle [list $name $master]
    }
}
close $handle
puts "eco: swaps written to 5_4_eco_swaps.txt"

# ==============================================================================
# eco.tcl    Timing ECO on the routed and filled block
# ==============================================================================

# Run through the flow's 'run' target. Reads 5_3_fillcell.odb, repairs setup
# and hold against parasitics extracted from the routed wires, routes the
# block again from its guides, and writes 5_route.odb for the finishing
# stage. With nothing to repair, the database passes through unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Instance names
# ------------------------------------------------------------------------------

# The scan port buffers are named after their bit (scan_in[3]). A written and
# read SPEF loses such an instance and both of its nets, so sign-off's power
# and IR analysis stop on it: the brackets give way to an underscore.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "scan_port_buffer_*\\\]" $name]} {
        $inst rename [string map {"\[" "_" "\]" ""} $name]
        incr renamed
    }
}
puts "eco: $renamed instances renamed"

# ------------------------------------------------------------------------------
# Parasitics of the routed wires, one reading for each corner
# ------------------------------------------------------------------------------

proc scd_read_spef {spef} {
    if {[env_var_exists_and_non_empty CORNERS]} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
scd_read_spef $spef
set_propagated_clock [all_clocks]

proc scd_eco_slack {label} {
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    puts [format "eco: %-7s setup %8.1f ps  hold %8.1f ps  setup TNS %10.1f ps" \
        $label $setup $hold [total_negative_slack -max]]
    return [list $setup $hold]
}
lassign [scd_eco_slack before] setup hold

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 3}]
if {$setup >= $setup_margin && $hold >= $hold_margin} {
    puts "eco: nothing to repair"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# ------------------------------------------------------------------------------
# Cells before the edits
# ------------------------------------------------------------------------------

# Every instance's master and location, to find new, resized and moved cells.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# On a routed block the resizer estimates the nets that it changes from
# global routes and crashes in buffering and buffer removal, so setup is
# repaired by sizing and threshold swaps alone. Hold buffers are inserted as
# usual. Every other net keeps its extracted parasitics.
remove_fillers
global_route -start_incremental

if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering \
        -skip_buffer_removal -skip_gate_cloning -verbose
}
if {$hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -verbose
}

# Unchanged cells are locked while the new and resized ones are legalised.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Nets to route again
# ------------------------------------------------------------------------------

# Only the nets of new, resized or moved cells lose their wires, so the
# router keeps every other net as it stands. Should it stop on a pin
# without an access point (DRT-1231) on an untouched net, every signal wire
# is removed and the block is routed again from its guides.
set edited_nets [dict create]
set edited 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
            continue
        }
    }
    incr edited
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set edited_nets [$net getName] $net
        }
    }
}

proc scd_destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
set removed [scd_destroy_wires [dict values $edited_nets]]
puts "eco: $edited cells new, resized or moved, $removed nets to route again"

global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
    puts "eco: detailed routing of the edited nets stopped ($message), routing every net again"
    set signal_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend signal_nets $net
        }
    }
    puts "eco: [scd_destroy_wires $signal_nets] nets to route again"
    detailed_route {*}$route_args
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
scd_read_spef $spef
scd_eco_slack after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# ==============================================================================
# grid_study.tcl    Static drop of a candidate grid, for comparing grids
# ==============================================================================

# A design study, not a sign-off check: sign-off's ir check judges the routed
# block. This script answers one question before a whole pass is spent on it:
# does a change to the grid lower the static drop, everything else equal?
#
# Run through the flow's 'run' target (make grid-study), which provides the
# flow's variables. Reads:
#   STUDY_ODB    a placed database with every instance (global route or later)
#   STUDY_POWER  the per-instance power table of a sign-off run (power/instances.tsv)
#   STUDY_PDN    a grid script; empty keeps the database's own grid
#   STUDY_MACRO_MW  milliwatts added to each register file (the specification's
#                assumed macro power, which sign-off adds to its Liberty power)
#   STUDY_OUT    folder for NET.voltage.csv and summary.txt
#   STUDY_SOURCE_HALF  half height of a feed point in um (default: half the strap width)
#
# Sheet resistances follow the platform's own wire table (ohm per um at the
# layer's minimum width), and each cut has the platform's resistance. The
# feed points are the chip's M8 crossings, found as in power_sources.tcl:
# M8 straps alternate VDD and VSS every 10.8 um, VDD first at 5.4 um.

# No Liberty is read: the solver then takes each instance's power from the
# table alone, with no corner of its own.
read_db $::env(STUDY_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set out   $::env(STUDY_OUT)
file mkdir $out

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

if {[info exists ::env(STUDY_PDN)] && $::env(STUDY_PDN) ne ""} {
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        }
    }
    pdngen -reset
    source $::env(STUDY_PDN)
    pdngen
}

# ------------------------------------------------------------------------------
# Resistances
# ------------------------------------------------------------------------------

set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc]
close $rc
foreach line [split $rc_text "\n"] {
    if {[regexp {set_layer_rc -layer (M[0-9]+) -resistance ([0-9.eE+-]+)} $line -> layer kohm]} {
        set tech_layer [$tech findLayer $layer]
        set width [expr {[$tech_layer getWidth] / double($dbu)}]
        $tech_layer setResistance [expr {$kohm * 1000.0 * $width}]
    } elseif {[regexp {set_layer_rc -via (V[0-9]+) -resistance ([0-9.eE+-]+)} $line -> layer kohm]} {
        [$tech findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    }
}
# The platform lists no M8 and M9; the grid ends on M7.
foreach layer {M8 M9} { [$tech findLayer $layer] setResistance 0.4 }

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

set table [open $::env(STUDY_POWER)]
gets $table header
set watts [dict create]
set table_total 0.0
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields 0] [lindex $fields 5]
    set table_total [expr {$table_total + [lindex $fields 5]}]
}
close $table

set macro_w [expr {$::env(STUDY_MACRO_MW) / 1000.0}]
set matched 0
set total 0.0
set table_matched 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} { continue }
    set w [dict get $watts $name]
    set table_matched [expr {$table_matched + $w}]
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set w [expr {$w + $macro_w}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $w
    incr matched
    set total [expr {$total + $w}]
}
# Fill and tap cells of the table may be missing from an unfilled database;
# they draw nothing, so the check is on power.
if {$table_matched < 0.999 * $table_total} {
    puts [format "Error: the database holds %.3f of the table's %.3f mW" [expr {$table_matched * 1000}] [expr {$table_total * 1000}]]
    exit 1
}

# ------------------------------------------------------------------------------
# Feed points and analysis
# ------------------------------------------------------------------------------

set pitch 21.6
# Each feed point is a square of the strap's width, unless STUDY_SOURCE_HALF
# (um) sets its half height.
set half_um [expr {[info exists ::env(STUDY_SOURCE_HALF)] && $::env(STUDY_SOURCE_HALF) ne "" ? $::env(STUDY_SOURCE_HALF) : 0}]
set first [dict create VDD 5.4 VSS 16.2]
set summary [open $out/summary.txt w]
puts $summary [format "database %s\ngrid %s\ninstances with power %d, total %.2f mW" \
    $::env(STUDY_ODB) [expr {[info exists ::env(STUDY_PDN)] ? $::env(STUDY_PDN) : ""}] $matched [expr {$total * 1000}]]

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set columns {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M7" && [$box getDY] > [$die dy] / 2} {
                    lappend columns [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    # The pins become plain wires and the crossings become the pins.
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    set points 0
    foreach column [lsort -unique $columns] {
        lassign $column x0 x1
        for {set y [dict get $first $net_name]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
            set yc [expr {round($y * $dbu)}]
            set half [expr {$half_um > 0 ? round($half_um * $dbu) : ($x1 - $x0) / 2}]
            odb::dbBox_create $pin [$tech findLayer M7] $x0 [expr {$yc - $half}] $x1 [expr {$yc + $half}]
            incr points
        }
    }
    $pin setPlacementStatus FIRM
    analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

    # Worst drop and where it is.
    set csv [open $out/$net_name.voltage.csv]
    gets $csv
    set worst 0.0
    set where ""
    while {[gets $csv line] >= 0} {
        lassign [split $line ","] inst term layer x y v
        set drop [expr {$net_name eq "VDD" ? 0.7 - $v : $v}]
        if {$drop > $worst} { set worst $drop; set where "$inst ($x, $y)" }
    }
    close $csv
    puts $summary [format "%s: %d M7 columns, %d feed points, worst drop %.2f mV (%.2f%%) at %s" \
        $net_name [llength [lsort -unique $columns]] $points [expr {$worst * 1000}] [expr {$worst / 0.7 * 100}] $where]
}
close $summary
puts [exec cat $out/summary.txt]

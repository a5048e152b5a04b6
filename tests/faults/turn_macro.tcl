# deliberate test fault: turns one register file to face the die edge and moves one LLR pin north
# ==============================================================================
# turn_macro.tcl    Faulty copy of the placed block for check_floorplan.tcl
# ==============================================================================

# Run through the flow's 'run' target. Writes fault_floorplan.odb beside the
# placed database, for check_floorplan.tcl through SCD_CHECK_ODB.

if {[info exists ::env(SCD_FAULT_SOURCE)]} {
    read_db $::env(SCD_FAULT_SOURCE)
} else {
    read_db $::env(RESULTS_DIR)/3_place.odb
}
set block [ord::get_db_block]

# Column 0 turns its pin edge north, away from the core centre.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" &&
        [regexp {gen_column\\?\[0\\?\]} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R270
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}

# One LLR input leaves the west edge for the north edge.
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm {llr_in_data[0]}] getBPins] 0]
set box  [$bpin getBBox]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm {llr_in_data[0]}]]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] 60000 [expr {[$die yMax] - 240}] 60024 [$die yMax]
$bpin setPlacementStatus PLACED

write_db $::env(RESULTS_DIR)/fault_floorplan.odb

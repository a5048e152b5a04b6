# deliberate test fault: adds one plain flop beside a scan flop, on no chain
# ==============================================================================
# plain_flop.tcl    Faulty copy of the placed block for check_floorplan.tcl
# ==============================================================================

# Run through the flow's 'run' target. Writes fault_plain_flop.odb beside the
# placed database, or SCD_FAULT_OUT, for check_floorplan.tcl through
# SCD_CHECK_ODB and for scan_flush.tcl.

if {[info exists ::env(SCD_FAULT_SOURCE)]} {
    read_db $::env(SCD_FAULT_SOURCE)
} else {
    read_db $::env(RESULTS_DIR)/3_place.odb
}
set block [ord::get_db_block]

# The first scan flop of the chase engine gets a plain copy with its data and
# clock, as a clone without scan would be.
set register ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_chase.* [$inst getName]]} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    error "plain_flop.tcl: no scan flop in u_chase"
}
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set copy [odb::dbInst_create $block $master "[$register getName]_plain"]
[$copy findITerm D] connect [[$register findITerm D] getNet]
[$copy findITerm CLK] connect [[$register findITerm CLK] getNet]
[$copy findITerm QN] connect [odb::dbNet_create $block "[$register getName]_plain_qn"]
set location [$register getLocation]
$copy setLocation [lindex $location 0] [lindex $location 1]
$copy setPlacementStatus PLACED
puts "plain_flop.tcl: added [$copy getName]"

if {[info exists ::env(SCD_FAULT_OUT)]} {
    write_db $::env(SCD_FAULT_OUT)
} else {
    write_db $::env(RESULTS_DIR)/fault_plain_flop.odb
}

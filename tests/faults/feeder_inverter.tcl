# deliberate test fault: one kernel feeder drives 17 decode inputs through a new inverter
# ==============================================================================
# feeder_inverter.tcl    Kernel feeder behind an overloaded inverter
# ==============================================================================

# Run through the flow's 'run' target with SCD_FAULT_SOURCE naming a placed
# database and SCD_FAULT_DB the copy to write. The register's name goes to
# SCD_FAULT_REGISTER_FILE.

read_db $::env(SCD_FAULT_SOURCE)
set block [ord::get_db_block]
set extra_loads 17

# Feeder and kernel-side loads
set register ""
set gates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isSequential] &&
        [regexp {^u_chase\.stage4_pattern_parity\\?\[0\\?\]} $name]} {
        set register $inst
    } elseif {[regexp {^u_chase\.gen_pattern\\?\[0\\?\]\.u_kernel\.u_s1_decode\..*u_and$} $name]} {
        lappend gates $name
    }
}
if {$register eq ""} {
    error "feeder_inverter: no pattern 0 parity register in $::env(SCD_FAULT_SOURCE)"
}
if {[llength $gates] < $extra_loads} {
    error "feeder_inverter: found [llength $gates] S1 decode gates of kernel 0, need $extra_loads"
}
set output [$register findITerm QN]
if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "feeder_inverter: [$register getName] has no QN net"
}

# Inverter on QN, placed on the register
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] fault_feeder_inverter]
set box [$register getBBox]
$inverter setLocation [$box xMin] [$box yMin]
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect [$output getNet]
set inverted [odb::dbNet_create $block fault_feeder_inverted]
[$inverter findITerm Y] connect $inverted

# The B inputs of the first 17 decode gates move from their lower
# predecode lines to the inverter.
foreach name [lrange [lsort $gates] 0 [expr {$extra_loads - 1}]] {
    set pin [[$block findInst $name] findITerm B]
    $pin disconnect
    $pin connect $inverted
}

set file [open $::env(SCD_FAULT_REGISTER_FILE) w]
puts $file [$register getName]
close $file
puts "feeder_inverter: [$register getName] drives $extra_loads S1 decode inputs of kernel 0 through fault_feeder_inverter"
write_db $::env(SCD_FAULT_DB)

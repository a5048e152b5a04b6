# deliberate test fault: turns every logic cell SLVT, which place_figures.tcl must reject
# ==============================================================================
# all_slvt.tcl    Faulty copy of a placed block with SLVT cells only
# ==============================================================================

# Run through the flow's 'run' target with SCD_FAULT_SOURCE naming the
# placed database. Writes fault_slvt.odb beside it.

read_db $::env(SCD_FAULT_SOURCE)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        set twin [$db findMaster ${stem}SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
            incr swapped
        }
    }
}
puts "all_slvt: $swapped cells turned SLVT"
write_db [file dirname $::env(SCD_FAULT_SOURCE)]/fault_slvt.odb

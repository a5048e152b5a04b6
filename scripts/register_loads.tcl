# ==============================================================================
# register_loads.tcl    Loads of the registers whose names match a pattern
# ==============================================================================

# Run in openroad through the flow's 'run' target (make register-loads).
# Loads are counted as the Chase stage report and the clone step count them:
# through buffers and inverters to the first other cell or port. Exits
# non-zero, and leaves no report, when no register matches.

set report_path $::env(SCD_REGISTER_LOADS_REPORT)
file delete -force $report_path

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCD_DB)
source $::env(SCD_ROOT)/flow/eco_clone.tcl

set pattern $::env(SCD_REGISTER_PATTERN)
set limit 16
set counts [dict create]
set highest 0
set highest_name ""
set over 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
        continue
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL"} {
        set output [$inst findITerm Q]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set loads [eco_clone_net_loads [$output getNet]]
    dict incr counts $loads
    if {$loads > $limit} {
        incr over
    }
    if {$loads > $highest} {
        set highest $loads
        set highest_name [$inst getName]
    }
}
set registers [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$registers == 0} {
    puts "register_loads: FAIL, no register matches '$pattern'"
    exit 1
}

set handle [open $report_path w]
puts $handle "Loads of registers matching '$pattern', [file tail $::env(SCD_DB)]"
puts $handle "counted through buffers and inverters"
puts $handle ""
puts $handle "$registers registers, highest $highest loads ($highest_name), $over over $limit"
puts $handle ""
puts $handle " loads  registers"
foreach loads [lsort -integer [dict keys $counts]] {
    puts $handle [format "%6d  %9d" $loads [dict get $counts $loads]]
}
close $handle
puts "register_loads: $registers registers, highest $highest loads, $over over $limit; report $report_path"

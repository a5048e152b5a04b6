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

# With SCD_REGISTER_MISSES naming a kernel_fanout.rpt of the clone step's
# input block, the report lists each register that it gives over the limit
# with its loads there, its loads now and those of each of its clones.
if {[info exists ::env(SCD_REGISTER_MISSES)] && $::env(SCD_REGISTER_MISSES) ne ""} {
    set block [ord::get_db_block]
    set before [dict create]
    set handle [open $::env(SCD_REGISTER_MISSES)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(\d+)\s+(\S+)\s+MISS$} $line -> loads name]} {
            dict set before $name $loads
        }
    }
    close $handle
    set names [eco_clone_read_list $::env(SCD_REGISTER_MISSES)]
    set rows {}
    set highest 0
    set clones 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts "register_loads: FAIL, register $name of the list is not in [file tail $::env(SCD_DB)]"
            exit 1
        }
        set now [eco_clone_net_loads [[$inst findITerm QN] getNet]]
        set after [list $now]
        for {set index 1} {[set clone [$block findInst "${name}_clone$index"]] ne "NULL"} {incr index} {
            set loads [eco_clone_net_loads [[$clone findITerm QN] getNet]]
            lappend after "clone$index $loads"
            incr clones
            set highest [expr {max($highest, $loads)}]
        }
        set highest [expr {max($highest, $now)}]
        lappend rows [format "%6d  %6s  %s  %s" [dict get $before $name] $now $name [join [lrange $after 1 end] ", "]]
    }
    set handle [open $report_path w]
    puts $handle "Registers over the limit on the clone step's input block, and their loads on [file tail $::env(SCD_DB)]"
    puts $handle "counted through buffers and inverters; input list [file tail $::env(SCD_REGISTER_MISSES)]"
    puts $handle ""
    puts $handle "[llength $names] registers, $clones clones, highest [set highest] loads now"
    puts $handle ""
    puts $handle "before     now  register  clones with their loads"
    foreach row $rows {
        puts $handle $row
    }
    close $handle
    puts "register_loads: [llength $names] listed registers, $clones clones, highest $highest loads now; report $report_path"
    exit 0
}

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

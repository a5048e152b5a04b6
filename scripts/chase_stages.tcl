# ==============================================================================
# chase_stages.tcl    Chase engine worst path per stage and kernel fanout
# ==============================================================================

# Run in openroad on a placed or routed database with the flow's variables
# (make chase-report). Writes two reports and exits non-zero when a stage
# lies more than 20% of the period below the engine's worst stage or a
# register feeding the kernels drives more than 16 loads.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCD_DB)
source $::env(LAYER_PARASITICS_FILE)

# Clocks are propagated once the core clock port drives tree buffers.
foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
    }
}
read_sdc $::env(SCD_SDC)

if {[llength [[ord::get_db_block] getRows]] == 0} {
    error "chase_stages: $::env(SCD_DB) has no rows"
}
if {[info exists ::env(SCD_SPEF)]} {
    read_spef $::env(SCD_SPEF)
} else {
    estimate_parasitics -placement
}

set period     [get_property [get_clocks core_clk] period]
set band       [expr {0.2 * $period}]
set max_loads  16
set stage_file $::env(SCD_REPORT_DIR)/chase_stages.rpt
set load_file  $::env(SCD_REPORT_DIR)/kernel_fanout.rpt
set failures   0

# ------------------------------------------------------------------------------
# Stage registers
# ------------------------------------------------------------------------------

# Chase registers are named stage<k>_*, and the kernels' kstage1 to kstage3
# registers are those of stages 5 to 7.
set kernel_first_stage 5
set stage_pattern  {^u_chase\.stage([0-9]+)_}
set kernel_pattern {^u_chase\.gen_pattern\\?\[[0-9]+\\?\]\.u_kernel\.kstage([0-9]+)_}

array set stage_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $stage_pattern $name -> stage]} {
    } elseif {[regexp $kernel_pattern $name -> kernel_stage]} {
        set stage [expr {$kernel_first_stage + $kernel_stage - 1}]
    } else {
        continue
    }
    set data_pin [[sta::find_instance $name] find_pin D]
    if {$data_pin eq "NULL" || $data_pin eq ""} {
        error "chase_stages: register $name has no D pin"
    }
    lappend stage_pins($stage) $data_pin
}
set stages [lsort -integer [array names stage_pins]]
if {[llength $stages] < 2} {
    error "chase_stages: found [llength $stages] Chase stages in $::env(SCD_DB)"
}

# ------------------------------------------------------------------------------
# Worst path per stage
# ------------------------------------------------------------------------------

# Every stage has the same clock, period and uncertainty, so stages are
# compared by slack: a stage whose worst slack exceeds the worst stage's by
# more than the band has a worst path more than 20% of the period shorter.
# The arrival is the data path with the launch clock's latency included.
set rows {}
set worst_slack ""
foreach stage $stages {
    set ends [find_timing_paths -to $stage_pins($stage) -path_delay max \
                  -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        error "chase_stages: stage $stage has no timed path"
    }
    # Read the path end before any other timing query, which frees it.
    set path_end [lindex $ends 0]
    set start    [get_full_name [get_property $path_end startpoint]]
    set arrival  [get_property [$path_end path] arrival]
    set slack    [get_property $path_end slack]
    set end_name [get_full_name [get_property $path_end endpoint]]
    lappend rows [list $stage [llength $stage_pins($stage)] $arrival $slack $start $end_name]
    if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
    }
}

set out [open $stage_file w]
puts $out "Chase engine worst path per stage, [file tail $::env(SCD_DB)]"
puts $out [format "period %.1f ps, band %.1f ps (20%%), worst stage slack %.1f ps" $period $band $worst_slack]
puts $out ""
puts $out [format "%-5s  %6s  %10s  %9s  %9s  %-4s  %s" stage regs arrival_ps slack_ps above_ps rule "startpoint -> endpoint"]
foreach row $rows {
    lassign $row stage count arrival slack start end
    set above [expr {$slack - $worst_slack}]
    set rule  [expr {$above <= $band ? "ok" : "MISS"}]
    if {$rule eq "MISS"} {
        incr failures
    }
    puts $out [format "%-5d  %6d  %10.1f  %9.1f  %9.1f  %-4s  %s -> %s" \
                   $stage $count $arrival $slack $above $rule $start $end]
}
close $out

# ------------------------------------------------------------------------------
# Registers feeding the kernels and their loads
# ------------------------------------------------------------------------------

# The registers feeding the kernels are the startpoints of every path into a
# kernel's first stage, and the position, pattern-syndrome and magnitude
# registers that the kernel-flip lookups read.
set kernel_inputs {}
foreach stage $stages {
    if {$stage == $kernel_first_stage} {
        foreach pin $stage_pins($stage) {
            if {[regexp $kernel_pattern [get_full_name $pin]]} {
                lappend kernel_inputs $pin
            }
        }
    }
}
if {[llength $kernel_inputs] == 0} {
    error "chase_stages: no kernel input register found"
}
set feeders [dict create]
foreach inst [get_fanin -to $kernel_inputs -startpoints_only -only_cells -flat] {
    set db_inst [sta::sta_to_db_inst $inst]
    # The reset synchronizers reach every stage through the synchronous
    # resets and are buffered as a reset tree, not cloned.
    if {[string match "u_*reset_sync.*" [$db_inst getName]]} {
        continue
    }
    if {[[$db_inst getMaster] isSequential]} {
        dict set feeders [$db_inst getName] 1
    }
}
set lookup_pattern {^u_chase\.stage[0-9]+_(magnitude_copy|lrp_position|lrp_magnitude|pattern_syndrome)}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $lookup_pattern [$inst getName]]} {
        dict set feeders [$inst getName] 1
    }
}

# Loads are counted through buffers and inverters, so that neither a
# repeater tree nor the inverter behind a flop's QN output hides them. A
# repeater is any Liberty buffer or inverter (BUF, HB, INV and CKINVDC).
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    if {![info exists ::repeater($master)]} {
        set cell [sta::find_liberty_cell $master]
        if {$cell eq "NULL" || $cell eq ""} {
            error "chase_stages: load $master of [$inst getName] has no Liberty cell"
        }
        set ::repeater($master) [expr {[$cell is_buffer] || [$cell is_inverter]}]
    }
    return $::repeater($master)
}

proc load_count {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set count 0
    foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} {
            continue
        }
        set inst [$sink getInst]
        if {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    incr count [load_count $out]
                }
            }
        } else {
            incr count
        }
    }
    incr count [llength [$net getBTerms]]
    return $count
}

set block [ord::get_db_block]
set load_rows {}
foreach name [lsort [dict keys $feeders]] {
    set inst [$block findInst $name]
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set loads [expr {max($loads, [load_count $iterm])}]
        }
    }
    lappend load_rows [list $name $loads]
}

set out [open $load_file w]
puts $out "Registers feeding the Chase kernels, [file tail $::env(SCD_DB)]"
puts $out "limit $max_loads loads, counted through buffers and inverters"
puts $out ""
set over 0
set highest 0
foreach row [lsort -integer -decreasing -index 1 $load_rows] {
    lassign $row name loads
    set highest [expr {max($highest, $loads)}]
    if {$loads > $max_loads} {
        incr over
    }
}
puts $out [format "%d registers, highest %d loads, %d over the limit" [llength $load_rows] $highest $over]
puts $out ""
puts $out [format "%6s  %s" loads register]
foreach row [lsort -integer -decreasing -index 1 $load_rows] {
    lassign $row name loads
    puts $out [format "%6d  %s%s" $loads $name [expr {$loads > $max_loads ? "  MISS" : ""}]]
}
close $out
incr failures $over

puts "chase_stages: [llength $stages] stages, worst slack [format %.1f $worst_slack] ps; [llength $load_rows] kernel feeders, highest $highest loads"
puts "chase_stages: reports in $stage_file and $load_file"
if {$failures > 0} {
    puts "chase_stages: FAIL, $failures miss(es)"
    exit 1
}
puts "chase_stages: PASS"

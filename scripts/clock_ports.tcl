# ==============================================================================
# clock_ports.tcl    Clock insertion delay and port register arrivals
# ==============================================================================

# Run in openroad through the flow's 'run' target (make clock-ports) with the
# slow corner alone. Exits non-zero, and leaves no report, when a clock or an
# interface has nothing to report.

set report_path $::env(SCD_CLOCK_PORTS_REPORT)
file delete -force $report_path
set failures {}

if {$::env(CORNERS) ne "slow"} {
    puts "clock_ports: FAIL, CORNERS is '$::env(CORNERS)', not the slow corner alone"
    exit 1
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCD_DB)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set clocks $::env(SCD_CLOCKS)

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# The clocks come first, so that the clock nets take their own layers' RC.
set ::clock_tree_built 1
read_sdc $::env(SCD_SDC)

# A routed database is timed with its SPEF, named or beside it.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [expr {[info exists ::env(SCD_SPEF)] && $::env(SCD_SPEF) ne "" ?
                    $::env(SCD_SPEF) : "[file rootname $::env(SCD_DB)].spef"}]
    if {![file exists $spef]} {
        puts "clock_ports: FAIL, the database is routed and its SPEF $spef does not exist"
        exit 1
    }
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# An ideal clock would give every sink the same arrival, so a clock whose
# port drives no buffer or inverter stops the report.
foreach clock_name $clocks {
    set clock [get_clocks -quiet $clock_name]
    if {![llength $clock]} {
        continue
    }
    foreach port [get_property $clock sources] {
        set tree 0
        foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
            if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set tree 1
            }
        }
        if {!$tree} {
            lappend failures "clock $clock_name: port [get_full_name $port] drives no clock tree"
        }
    }
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

proc scd_mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}

set register_clock [dict create]
set sink_rows {}
foreach clock_name $clocks {
    set clock [get_clocks -quiet $clock_name]
    if {![llength $clock]} {
        lappend failures "clock $clock_name: no such clock in the constraints"
        continue
    }
    set flops 0
    set macro_pins 0
    set missing 0
    set mids {}
    set earliest {}
    set latest {}
    foreach cell [all_registers -clock $clock -cells] {
        set macro [string match fakeregfile* [get_property $cell ref_name]]
        # Each sink is read at its rising edge, early and late with the
        # constraints' derates, and placed midway between the two.
        foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] {
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]
                || abs($early) > 1e6 || abs($late) > 1e6} {
                incr missing
                continue
            }
            set mid [expr {($early + $late) / 2.0}]
            dict set register_clock [get_full_name $cell] [list $clock_name $mid]
            lappend mids $mid
            lappend earliest $early
            lappend latest $late
            if {$macro} {
                incr macro_pins
            } else {
                incr flops
            }
        }
    }
    if {$missing} {
        lappend failures "clock $clock_name: $missing clock pins have no arrival"
    }
    if {![llength $mids]} {
        lappend failures "clock $clock_name: no register clock pins"
        continue
    }
    lappend sink_rows [format "%-10s %7d %7d %7d %10.1f %10.1f %10.1f %10.1f %10.1f" \
        $clock_name [llength $mids] $flops $macro_pins \
        [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::min {*}$mids] \
        [scd_mean $mids] [tcl::mathfunc::max {*}$mids] \
        [tcl::mathfunc::max {*}$latest]]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The registers that take an input port's data or drive an output port,
# through any logic between them, grouped by interface and clock.
set interfaces {
    llr_in   in  {llr_in_data[*] llr_in_valid llr_in_sob}
    dec_out  out {dec_out_data[*] dec_out_valid dec_out_sob}
    apb_in   in  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    apb_out  out {apb_prdata[*] apb_pready apb_pslverr}
    scan_in  in  {scan_in[*]}
    scan_out out {scan_out[*]}
}

set port_rows {}
set port_mids [dict create]
foreach {interface direction patterns} $interfaces {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        lappend failures "$interface: no ports match $patterns"
        continue
    }
    if {$direction eq "in"} {
        set cells [get_fanout -from $ports -endpoints_only -only_cells -flat]
    } else {
        set cells [get_fanin -to $ports -startpoints_only -only_cells -flat]
    }
    set groups [dict create]
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $register_clock $name]} {
            lassign [dict get $register_clock $name] clock_name mid
            dict lappend groups $clock_name $mid
            dict set port_mids $clock_name $name $mid
        }
    }
    if {![dict size $groups]} {
        lappend failures "$interface: no register of the measured clocks on its ports"
        continue
    }
    dict for {clock_name mids} $groups {
        set low  [tcl::mathfunc::min {*}$mids]
        set high [tcl::mathfunc::max {*}$mids]
        lappend port_rows [format "%-10s %-10s %9d %10.1f %10.1f %10.1f %10.1f" \
            $interface $clock_name [llength $mids] $low [scd_mean $mids] $high \
            [expr {$high - $low}]]
    }
}

# Every port register of a clock against their common mean
set mean_rows {}
foreach clock_name $clocks {
    if {![dict exists $port_mids $clock_name]} {
        if {[llength [get_clocks -quiet $clock_name]]} {
            lappend failures "clock $clock_name: no port registers"
        }
        continue
    }
    set mids [dict values [dict get $port_mids $clock_name]]
    set mean [scd_mean $mids]
    lappend mean_rows [format "%-10s %9d %10.1f %10.1f %10.1f %10.1f" \
        $clock_name [llength $mids] $mean \
        [expr {[tcl::mathfunc::min {*}$mids] - $mean}] [expr {[tcl::mathfunc::max {*}$mids] - $mean}] \
        [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

if {[llength $failures]} {
    foreach failure $failures {
        puts "clock_ports: FAIL, $failure"
    }
    exit 1
}

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set lines [list \
    "clock_ports: $::env(SCD_DB)" \
    "slow corner, propagated clocks, constraints [file tail $::env(SCD_SDC)] in mode $mode, parasitics $parasitics" \
    "" \
    "Insertion delay to register clock pins (ps). Early and late carry the constraints' derates," \
    "and middle is midway between them at each pin. Macro counts the register files' clock pins." \
    "" \
    [format "%-10s %7s %7s %7s %10s %10s %10s %10s %10s" \
        clock sinks flops macro "early min" "middle min" "mean" "middle max" "late max"] \
    {*}$sink_rows \
    "" \
    "Clock arrival at the registers on each interface's ports (ps, middle)" \
    "" \
    [format "%-10s %-10s %9s %10s %10s %10s %10s" interface clock registers min mean max spread] \
    {*}$port_rows \
    "" \
    "Port registers of each clock against their mean arrival (ps, middle)" \
    "" \
    [format "%-10s %9s %10s %10s %10s %10s" clock registers mean "below" "above" spread] \
    {*}$mean_rows]

set handle [open $report_path w]
foreach line $lines {
    puts $handle $line
    puts $line
}
close $handle
puts "clock_ports: report written to $report_path"

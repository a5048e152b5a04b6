# ==============================================================================
# estimate_report.tcl    Global-route estimate against extracted parasitics
# ==============================================================================

# Run in openroad through the flow's 'run' target with CORNERS=slow, SCD_DB
# naming the database of global routing and SCD_SPEF the sign-off's SS
# parasitics of the finished block, whose nets are the same.
# The nets of SCD_MIN_LENGTH um or more (half perimeter) are read twice: on
# global routes with the flow's layer parasitics, as the repair after global
# routing sees them, and with the extracted parasitics. Writes one row a net
# to SCD_REPORT_DIR/estimate_nets.tsv and a summary to estimate_summary.txt.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCD_DB)
set ::clock_tree_built 1
read_sdc $::env(SCD_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

set min_length [expr {[info exists ::env(SCD_MIN_LENGTH)] ? $::env(SCD_MIN_LENGTH) : 50.0}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach name {SCD_SPEF SCD_REPORT_DIR} {
    if {![info exists ::env($name)]} {
        error "estimate_report.tcl: $name is not set"
    }
}
if {![file exists $::env(SCD_SPEF)]} {
    error "estimate_report.tcl: no parasitics file $::env(SCD_SPEF)"
}

# ------------------------------------------------------------------------------
# Long signal nets
# ------------------------------------------------------------------------------

set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set box [$net getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / $dbu}]
    if {$length >= $min_length} {
        lappend nets [list [$net getName] $length]
    }
}
if {![llength $nets]} {
    error "estimate_report.tcl: no signal net of $min_length um or more"
}
puts "estimate_report.tcl: [llength $nets] signal nets of $min_length um or more"

# Worst slew over a net's pins, in ps as the ASAP7 Liberty gives it
proc scd_read_figures {} {
    set figures [dict create]
    foreach entry $::nets {
        set name [lindex $entry 0]
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            error "estimate_report.tcl: net $name not found in timing"
        }
        set worst 0.0
        foreach pin [get_pins -quiet -of_objects $net] {
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {$slew ne "" && $slew > $worst} {
                    set worst $slew
                }
            }
        }
        dict set figures $name $worst
    }
    return $figures
}

# ------------------------------------------------------------------------------
# Global routes with the flow's estimate
# ------------------------------------------------------------------------------

# A routed database keeps its wires, which the router takes as done (it
# routed no net of run pass-7's finished block), so SCD_DB must be the
# database written by global routing.
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired} {
    error "estimate_report.tcl: $wired nets of [file tail $::env(SCD_DB)] have detailed wires; give the global routing database"
}
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -verbose
estimate_parasitics -global_routing
set estimated [scd_read_figures]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

read_spef $::env(SCD_SPEF)
set extracted [scd_read_figures]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

file mkdir $::env(SCD_REPORT_DIR)
set table [open $::env(SCD_REPORT_DIR)/estimate_nets.tsv w]
puts $table "net\thalf_perimeter_um\tslew_estimated_ps\tslew_extracted_ps\tratio"
set rows {}
foreach entry $nets {
    lassign $entry name length
    set low  [dict get $estimated $name]
    set high [dict get $extracted $name]
    set ratio [expr {$low > 0 ? $high / $low : 0.0}]
    lappend rows [list $name $length $low $high $ratio]
    puts $table [format "%s\t%.1f\t%.1f\t%.1f\t%.3f" $name $length $low $high $ratio]
}
close $table

set ratios [lsort -real [lmap row $rows {lindex $row 4}]]
set count [llength $ratios]
set summary [open $::env(SCD_REPORT_DIR)/estimate_summary.txt w]
foreach handle [list stdout $summary] {
    puts $handle [format "nets of %.0f um or more: %d" $min_length $count]
    puts $handle [format "extracted / estimated worst pin slew: median %.3f, 90th percentile %.3f, largest %.3f" \
        [lindex $ratios [expr {$count / 2}]] [lindex $ratios [expr {$count * 9 / 10}]] [lindex $ratios end]]
    set over 0
    foreach row $rows {
        if {[lindex $row 3] > 320.0 && [lindex $row 2] <= 256.0} {
            incr over
        }
    }
    puts $handle "nets over 320 ps extracted while within 256 ps (the repair target) estimated: $over"
    puts $handle "largest extracted slews:"
    foreach row [lrange [lsort -real -decreasing -index 3 $rows] 0 9] {
        puts $handle [format "  %-60s %6.1f um  estimated %6.1f  extracted %6.1f ps" {*}[lrange $row 0 3]]
    }
}
close $summary

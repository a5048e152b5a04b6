# ==============================================================================
# scan_swap.tcl    Plain flops to scan flops by odb
# ==============================================================================

source $::env(SCD_FLOW)/setup.tcl

# scan_replace fails on this kit, so each DFFHQNxN becomes an SDFHxN of the
# same drive and flavour here, keeping its name and its CLK, D and QN nets.
# SE joins scan_en now; SI is stitched by location after global placement.
# The synchronisers keep their DFFASRHQN cells, since no scan flop has an
# asynchronous clear.
set block  [ord::get_db_block]
set db     [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $plain -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no scan flop for $plain"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_plain"
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
        puts "scan_swap.tcl: left as plain flop: [$inst getName] ($master)"
        incr remaining
    }
}
puts "scan_swap.tcl: $swapped flops swapped to scan flops, $remaining plain flops left"
if {$remaining} {
    error "scan_swap.tcl: $remaining flops have no scan twin"
}

# ------------------------------------------------------------------------------
# Constraints on the swapped flops
# ------------------------------------------------------------------------------

# The crossing bounds name the data pins of flops that were just replaced.
# With those pins gone, each bound had kept only its launching clock and
# bounded every path of that clock to one core period (the flow's reports
# then read -3.5 ns at the clock tree). The clock-only leftovers are removed
# and the constraints read again on the scan netlist.
foreach clock {apb_clk core_clk} {
    unset_path_exceptions -from [get_clocks $clock]
}
read_sdc $::env(SCD_SDC)
scd_check_clock_bounds [file join $::env(RESULTS_DIR) scan_swap_check.sdc]
puts "scan_swap.tcl: constraints read again on the scan netlist"

# ==============================================================================
# check_place.tcl    Constraint, macro and supply check after global placement
# ==============================================================================

# Run by 'make place' through the flow's 'run' target, which provides the
# flow's variables, once for each signed-off mode in SIGNOFF_MODE. Any failure
# stops the stage with a non-zero exit.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)

if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
}

set failures {}
proc fail {message} {
    global failures
    puts "FAIL $message"
    lappend failures $message
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every warning while the constraints are read (a name that matches nothing, an
# empty list, an unknown object) is a failure.
utl::teeStringBegin
set read_error [catch {read_sdc $::env(SCD_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$read_error} {
    fail "constraints: $message"
}
foreach line [split $sdc_log "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
        fail "constraints: $line"
    }
}

estimate_parasitics -placement

# Unconstrained endpoints and unclocked registers. Inputs without a delay are
# the two asynchronous resets, which their set_max_delay bounds. OpenSTA
# passes no clock edge through a clock gate whose SE is held at 1, so in shift
# mode every register behind a gate is unclocked here (sign-off times them),
# and only the functional mode is held to this.
if {$::env(SIGNOFF_MODE) eq "func"} {
    foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 1] {
        fail "timing: [lindex $problem 0] [lrange $problem 1 5]"
    }
}

# Every path between the two clocks ends under a set_max_delay bound, never
# in a check that times the clocks as related.
foreach {from to} {core_clk apb_clk apb_clk core_clk} {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                          -group_path_count 100000 -endpoint_path_count 1 -path_delay max] {
        if {![$path_end is_path_delay]} {
            fail "crossing from $from to $to ends at [get_full_name [get_property $path_end endpoint]] without a bound"
        }
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set one [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] &&
            [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}
if {[llength $macros] != 8} {
    fail "found [llength $macros] macros, expected 8"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            if {$open_supplies < 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins are not on a supply net"
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial] || ![llength [$net getSWires]]} {
        fail "supply net $net_name has no grid"
        continue
    }
    if {![llength [$net getBTerms]]} {
        fail "supply net $net_name has no block pin"
    }
    # Cells are not on their rows yet, so only the grid's own shapes are traced.
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        fail "grid of $net_name is not in one piece: $message"
    }
}

# Every register file's M4 rails meet the grid through M4 to M5 vias.
foreach net_name {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "M4"} {
                lappend vias [list [$box xMin] [$box yMin]]
            }
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set count 0
        foreach via $vias {
            lassign $via x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                incr count
            }
        }
        if {!$count} {
            fail "register file [$inst getName] has no $net_name via from its M4 rails"
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
    puts "check_place.tcl: [llength $failures] failures"
    exit 1
}
puts "check_place.tcl: constraints, macros and supplies are clean"

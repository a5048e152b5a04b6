# ==============================================================================
# check_views.tcl    Read-back of the hand-off views against the database
# ==============================================================================

# Run through the flow's 'run' target, one session for each VIEWS_CHECK: lef,
# liberty:CORNER, netlist or mode:NAME. The final database is read into a
# database of its own as the reference. Every failure prints a line starting
# with FAIL, and the last line is the verdict.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set check   $::env(VIEWS_CHECK)
set design  $::env(VIEWS_DESIGN)
set corners $::env(CORNERS)
set stem    $::env(VIEWS_DIR)/$::env(VIEWS_NAME)

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc present {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$::check: missing or empty file $path"
        return 0
    }
    return 1
}

# Warnings and errors while a view is read, each a failure.
proc read_quietly {what script} {
    utl::teeStringBegin
    set error [catch {uplevel 1 $script} message]
    set log [utl::teeStringEnd]
    if {$error} {
        fail "$what: $message"
    }
    foreach line [split $log "\n"] {
        if {[regexp -nocase {warning|error} $line]} {
            fail "$what: $line"
        }
    }
    return [expr {!$error}]
}

proc verdict {} {
    global check failures
    if {$failures} {
        puts "check_views: $check FAIL ($failures items)"
        exit 1
    }
    puts "check_views: $check PASS"
    exit 0
}

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

set reference [odb::read_db [odb::dbDatabase_create] $::env(VIEWS_ODB)]
set block [[$reference getChip] getBlock]
if {[$block getName] ne $design} {
    fail "$check: the database's top is [$block getName], not $design"
    verdict
}

# Supply ports carry no timing. An input that reaches no cell and an output
# fed through buffers from a tie cell have no path, so their ports carry no
# arc.
proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc constant {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 1000} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return 0
                }
            }
            return 1
        }
        set inputs [signal_inputs [$driver getInst]]
        if {[llength $inputs] != 1} {
            return [expr {![llength $inputs]}]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [expr {$net eq "NULL"}]
}

set signal_ports [dict create]
set supply_ports {}
set pathless {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_ports $name
        continue
    }
    dict set signal_ports $name [string tolower [$bterm getIoType]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        lappend pathless $name
    } elseif {[$bterm getIoType] eq "INPUT"} {
        if {![llength [$net getITerms]] && [llength [$net getBTerms]] == 1} {
            lappend pathless $name
        }
    } elseif {[constant $net]} {
        lappend pathless $name
    }
}

# Instances of the netlist: every one whose cell has a signal pin.
proc has_signal_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# Kit LEFs and each corner's Liberty, then the netlist, linked.
proc read_netlist {} {
    global design stem corners library_corner
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
        foreach lef $::env(ADDITIONAL_LEFS) {
            read_lef $lef
        }
    }
    define_corners {*}$corners
    foreach corner $corners {
        set library_corner($corner) {}
        foreach file $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $file
        }
    }
    set libraries [sta::liberty_library_iterator]
    while {[$libraries has_next]} {
        set library [$libraries next]
        set file [sta::liberty_library_property $library filename]
        foreach corner $corners {
            if {$file in $::env([string toupper $corner]_LIB_FILES)} {
                lappend library_corner($corner) $library
            }
        }
    }
    $libraries finish
    if {![present $stem.v]} {
        return 0
    }
    if {[catch {read_verilog $stem.v} message]} {
        fail "netlist: $message"
        return 0
    }
    utl::teeStringBegin
    set error [catch {link_design $design} message]
    set log [utl::teeStringEnd]
    if {$error} {
        foreach line [split $log "\n"] {
            if {[string match "*ERROR*" $line]} {
                fail "netlist: $line"
            }
        }
        fail "netlist: link_design $design: $message"
        return 0
    }
    return 1
}

puts "check_views: $check on $::env(VIEWS_DIR), [dict size $signal_ports] signal ports,\
      [llength $supply_ports] supply ports"

# ------------------------------------------------------------------------------
# Abstract LEF and GDS
# ------------------------------------------------------------------------------

if {$check eq "lef"} {
    present $stem.gds
    if {![present $stem.lef]} {
        verdict
    }
    read_lef $::env(TECH_LEF)
    if {![read_quietly "lef" {read_lef $stem.lef}]} {
        verdict
    }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "lef: no macro $design"
        verdict
    }

    set pins [dict create]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[dict exists $pins $name]} {
            fail "lef: pin $name appears twice"
        }
        dict set pins $name $mterm
        if {![llength [$mterm getMPins]]} {
            fail "lef: pin $name has no shape"
        }
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![dict exists $pins $name]} {
            fail "lef: pin $name missing"
            continue
        }
        set mterm [dict get $pins $name]
        if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
            fail "lef: pin $name is [$mterm getIoType] [$mterm getSigType],\
                  the database's [$bterm getIoType] [$bterm getSigType]"
        }
        dict unset pins $name
    }
    foreach name [dict keys $pins] {
        fail "lef: pin $name is not a port of the database"
    }

    set die [$block getDieArea]
    set scale [expr {double([$reference getDbuPerMicron]) / [[ord::get_db] getDbuPerMicron]}]
    set width  [expr {[$master getWidth] * $scale}]
    set height [expr {[$master getHeight] * $scale}]
    if {$width != [$die dx] || $height != [$die dy]} {
        fail "lef: size [expr {$width / [$reference getDbuPerMicron]}] x\
              [expr {$height / [$reference getDbuPerMicron]}] um, die\
              [expr {double([$die dx]) / [$reference getDbuPerMicron]}] x\
              [expr {double([$die dy]) / [$reference getDbuPerMicron]}] um"
    }
    puts "check_views: lef has [llength [$master getMTerms]] pins, the database\
          [llength [$block getBTerms]] ports"
    verdict
}

# ------------------------------------------------------------------------------
# Liberty, each corner
# ------------------------------------------------------------------------------

# An input passes as the data pin of a check, the start of a combinational
# arc, or, for a clock port, the related pin of checks and clock-to-output
# arcs; the clock tree arcs ending at a clock port do not count. An output
# must end an arc. Each corner is read in a session of its own, because two
# cells of one name are taken as one cell's corners.
if {[regexp {^liberty:(\S+)$} $check -> corner]} {
    set file ${stem}_$corner.lib
    if {![present $file] || ![read_quietly "liberty $corner" {read_liberty $file}]} {
        verdict
    }
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $cell]} {
        fail "liberty $corner: no cell ${design}_$corner/$design"
        verdict
    }

    set ports [dict create]
    set members [$cell liberty_port_iterator]
    while {[$members has_next]} {
        set port [$members next]
        if {[$port is_bus]} {
            set bits [$port member_iterator]
            while {[$bits has_next]} {
                set bit [$bits next]
                dict set ports [get_name $bit] [get_property $bit direction]
            }
            $bits finish
        } else {
            dict set ports [get_name $port] [get_property $port direction]
        }
    }
    $members finish

    dict for {name direction} $signal_ports {
        if {![dict exists $ports $name]} {
            fail "liberty $corner: port $name missing"
        } elseif {[dict get $ports $name] ne $direction} {
            fail "liberty $corner: port $name is [dict get $ports $name], the database's $direction"
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $signal_ports $name] && $name ni $supply_ports} {
            fail "liberty $corner: port $name is not a port of the database"
        }
    }

    set arcs 0
    foreach arc_set [$cell timing_arc_sets] {
        if {[string match "*clock tree path" [$arc_set role]]} {
            continue
        }
        incr arcs
        set timed([get_name [$arc_set to]]) 1
        if {[$arc_set from] ne "NULL"} {
            set timed([get_name [$arc_set from]]) 1
        }
    }
    puts "check_views: liberty $corner expects no arc at [llength $pathless] ports\
          without a path: [lsort -dictionary $pathless]"
    set untimed 0
    foreach name [lsort -dictionary [dict keys $signal_ports]] {
        if {![info exists timed($name)] && $name ni $pathless} {
            fail "liberty $corner: no timing arc at $name"
            incr untimed
        }
    }
    puts "check_views: liberty $corner has $arcs arc sets, [dict size $ports] ports,\
          $untimed signal ports without an arc"
    verdict
}

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

if {$check eq "netlist"} {
    if {![read_netlist]} {
        verdict
    }
    set linked [ord::get_db_block]

    # Same ports, same instances on the same cells
    set netlist_ports {}
    foreach bterm [$linked getBTerms] {
        lappend netlist_ports [$bterm getName]
    }
    foreach name [dict keys $signal_ports] {
        if {$name ni $netlist_ports} {
            fail "netlist: port $name missing"
        }
    }
    foreach name $netlist_ports {
        if {![dict exists $signal_ports $name]} {
            fail "netlist: port $name is not a signal port of the database"
        }
    }

    set expected 0
    set wrong 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![has_signal_pin $master]} {
            continue
        }
        incr expected
        set copy [$linked findInst [$inst getName]]
        if {$copy eq "NULL"} {
            if {[incr wrong] <= 20} {
                fail "netlist: instance [$inst getName] missing"
            }
        } elseif {[[$copy getMaster] getName] ne [$master getName]} {
            if {[incr wrong] <= 20} {
                fail "netlist: instance [$inst getName] is [[$copy getMaster] getName], the database's [$master getName]"
            }
        }
    }
    set found [llength [$linked getInsts]]
    if {$found != $expected} {
        fail "netlist: $found instances, the database $expected"
    }
    if {$wrong > 20} {
        fail "netlist: [expr {$wrong - 20}] more instances missing or on another cell"
    }

    # Black boxes: a cell without Liberty at some corner
    unset -nocomplain count
    foreach inst [$linked getInsts] {
        incr count([[$inst getMaster] getName])
    }
    foreach name [lsort [array names count]] {
        foreach corner $corners {
            set found 0
            foreach library $library_corner($corner) {
                if {[$library find_liberty_cell $name] ne "NULL"} {
                    set found 1
                }
            }
            if {!$found} {
                fail "netlist: $count($name) instances of $name, which has no Liberty at $corner"
            }
        }
    }
    foreach macro $::env(VIEWS_MACROS) {
        if {![info exists count($macro)]} {
            fail "netlist: no instance of $macro"
        } else {
            puts "check_views: netlist has $count($macro) instances of $macro"
        }
    }
    puts "check_views: netlist has $expected instances on [array size count] cells,\
          [llength $netlist_ports] ports"

    # Each corner's SPEF: it must name only the netlist's nets, and every net
    # with a load must be annotated. An output pin without a net (a spare
    # half-adder output, a dummy clock load) has nothing to annotate.
    foreach corner $corners {
        set file ${stem}_$corner.spef
        if {![present $file] || ![read_quietly "spef $corner" {read_spef -name $corner -corner $corner $file}]} {
            continue
        }
        utl::teeStringBegin
        report_parasitic_annotation -name $corner -report_unannotated
        set report [split [utl::teeStringEnd] "\n"]
        set counts {}
        set listed {}
        foreach line $report {
            if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> number partial]} {
                lappend counts $number
            } elseif {[regexp {^\s+(\S+)$} $line -> pin_name]} {
                lappend listed $pin_name
            } elseif {[string trim $line] ne ""} {
                fail "spef $corner: unread report line: $line"
            }
        }
        if {[llength $counts] != 2} {
            fail "spef $corner: no annotation counts in the report"
            continue
        }
        set missing 0
        foreach pin_name $listed {
            # A port's net carries the port's name
            set pin [get_pins -quiet $pin_name]
            if {[llength $pin]} {
                set net [get_nets -quiet -of_objects $pin]
            } else {
                set net [get_nets -quiet $pin_name]
            }
            if {![llength $net]} {
                continue
            }
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
            if {[llength $loads] || [llength $outputs]} {
                if {[incr missing] <= 20} {
                    fail "spef $corner: net [get_full_name $net] has no parasitics"
                }
            }
        }
        if {$missing > 20} {
            fail "spef $corner: [expr {$missing - 20}] more nets without parasitics"
        }
        puts "check_views: spef $corner leaves [lindex $counts 0] drivers unannotated\
              ($missing with a load), [lindex $counts 1] partially"
        if {[lindex $counts 1] != 0} {
            fail "spef $corner: [lindex $counts 1] drivers partially annotated"
        }
    }
    verdict
}

# ------------------------------------------------------------------------------
# Constraints, each mode
# ------------------------------------------------------------------------------

if {[regexp {^mode:(\S+)$} $check -> mode]} {
    if {![read_netlist]} {
        verdict
    }
    set file ${stem}_$mode.sdc
    if {[present $file] && [read_quietly "sdc $mode" {read_sdc $file}]} {
        set clocks [all_clocks]
        if {![llength $clocks]} {
            fail "sdc $mode: no clock"
        }
        foreach clock $clocks {
            if {![llength [get_property $clock sources]]} {
                fail "sdc $mode: clock [get_name $clock] has no source"
            }
        }
        puts "check_views: sdc $mode defines [llength $clocks] clocks"
    }
    verdict
}

fail "unknown check $check"
verdict

# ==============================================================================
# eco_function.tcl    Functional patch of changed register cones
# ==============================================================================

# Sourced by flow/eco_route.tcl when ECO_PATCH names a patch description
# from scripts/eco_cones.py. The new cones are built beside the old logic,
# the changed endpoints move to them, and the gates that then drive nothing
# are removed. Repair, legalization and routing follow in eco_route.tcl.

package require json

# The database keeps the brackets of a netlist name escaped.
proc eco_function_find {kind name} {
    set block [ord::get_db_block]
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach candidate [list $escaped $name] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc eco_function_inst {name} {
    set inst [eco_function_find Inst $name]
    if {$inst eq "NULL"} {
        error "eco_function: no instance $name in the routed block"
    }
    return $inst
}

# The buffered copy of an input port's net, so that the port keeps its one
# input buffer.
proc eco_function_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco_function: no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        set master [$inst getMaster]
        if {[string match "BUF*" [$master getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

proc eco_function_tie {value} {
    global eco_function_ties
    if {[info exists eco_function_ties($value)]} {
        return $eco_function_ties($value)
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set inst [odb::dbInst_create $block $master eco11_tie$value]
    set net [odb::dbNet_create $block eco11_tie${value}_net]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    set eco_function_ties($value) $net
    return $net
}

proc eco_function_net {reference} {
    global eco_function_nets
    set block [ord::get_db_block]
    set kind [lindex [split $reference :] 0]
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    switch -- $kind {
        new {
            if {![info exists eco_function_nets($name)]} {
                if {[$block findNet $name] ne "NULL"} {
                    error "eco_function: net $name exists already"
                }
                set eco_function_nets($name) [odb::dbNet_create $block $name]
            }
            return $eco_function_nets($name)
        }
        old {
            set net [eco_function_find Net $name]
            if {$net eq "NULL"} {
                error "eco_function: no net $name in the routed block"
            }
            return $net
        }
        pin {
            set slash [string last / $name]
            set inst [eco_function_inst [string range $name 0 [expr {$slash - 1}]]]
            set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco_function: $name drives no net"
            }
            return $net
        }
        port {
            return [eco_function_port_net $name]
        }
        const {
            return [eco_function_tie $name]
        }
    }
    error "eco_function: reference $reference"
}

# Centre of the placed cells on a net, pins of new cells left out.
proc eco_function_net_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED}} {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return [list $xs $ys]
}

proc eco_function_combinational {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[$master isSequential]} {
        return 0
    }
    return [expr {![string match "ICG*" [$master getName]]}]
}

proc eco_function_apply {path} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set handle [open $path]
    set patch [json::json2dict [read $handle]]
    close $handle

    if {[llength [dict get $patch registers_added]] > 0 ||
        [llength [dict get $patch registers_removed]] > 0} {
        error "eco_function: registers added or removed, which this patch step does not place"
    }

    # New cells
    set created {}
    foreach cell [dict get $patch cells] {
        set master [$db findMaster [dict get $cell master]]
        if {$master eq "NULL"} {
            error "eco_function: no master [dict get $cell master]"
        }
        set inst [odb::dbInst_create $block $master [dict get $cell name]]
        dict for {pin reference} [dict get $cell pins] {
            [$inst findITerm $pin] connect [eco_function_net $reference]
        }
        lappend created $inst
    }

    # Endpoints move to the new cones; a cloned clock gate follows its
    # original
    set old_nets {}
    set moved 0
    foreach endpoint [dict get $patch endpoints] {
        set name [dict get $endpoint inst]
        if {$name eq "port"} {
            error "eco_function: output port [dict get $endpoint pin] changed"
        }
        set targets [list [eco_function_inst $name]]
        foreach clone [$block getInsts] {
            if {[string match "${name}_region*" [$clone getName]]} {
                lappend targets $clone
            }
        }
        set net [eco_function_net [dict get $endpoint net]]
        foreach inst $targets {
            set iterm [$inst findITerm [dict get $endpoint pin]]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                lappend old_nets $old
                $iterm disconnect
            }
            $iterm connect $net
            incr moved
        }
    }

    # New cells stand at the centre of what they connect to, outputs first,
    # so that the legalizer moves them little
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach inst $created {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                lassign [eco_function_net_centre $net] net_xs net_ys
                lappend xs {*}$net_xs
                lappend ys {*}$net_ys
            }
            if {[llength $xs] > 0} {
                set x [expr {int([tcl::mathfunc::round [expr {([tcl::mathop::+ {*}$xs]) / double([llength $xs])}]])}]
                set y [expr {int([tcl::mathfunc::round [expr {([tcl::mathop::+ {*}$ys]) / double([llength $ys])}]])}]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
        }
    }
    foreach inst $created {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            error "eco_function: [$inst getName] connects to nothing placed"
        }
    }

    # Gates left without a load, back along the old cones. The work list
    # holds names, since a destroyed net's handle is gone.
    set removed 0
    set dead_nets 0
    set ::eco_function_removed {}
    set work {}
    foreach net $old_nets {
        lappend work [$net getName]
    }
    while {[llength $work] > 0} {
        set net [$block findNet [lindex $work end]]
        set work [lrange $work 0 end-1]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads > 0 || ($driver ne "" && ![eco_function_combinational $driver])} {
            continue
        }
        if {$driver ne ""} {
            set others 0
            foreach iterm [$driver getITerms] {
                set output [$iterm getNet]
                if {[$iterm isOutputSignal] && $output ne "NULL" && [$output getName] ne [$net getName]} {
                    incr others
                }
            }
            if {$others > 0} {
                continue
            }
            foreach iterm [$driver getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL"} {
                    lappend work [$input getName]
                }
            }
            lappend ::eco_function_removed [$driver getName]
            odb::dbInst_destroy $driver
            incr removed
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        odb::dbNet_destroy $net
        incr dead_nets
    }

    global_connect
    puts "eco_function: [llength $created] cells added, $moved endpoint pins moved, $removed cells removed, $dead_nets nets removed"
    return [list [llength $created] $moved $removed $dead_nets]
}

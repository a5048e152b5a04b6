# ==============================================================================
# eco_route_common.tcl    Procedures shared by the routing ECO's steps
# ==============================================================================

# ------------------------------------------------------------------------------
# File names
# ------------------------------------------------------------------------------

# Every file of one ECO run is named after its output database.
proc eco_route_file {suffix} {
    set stem [file rootname [file tail $::env(ECO_ROUTE_OUT)]]
    return $::env(RESULTS_DIR)/${stem}_$suffix
}

proc eco_route_report_file {} {
    return $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_ROUTE_OUT)]].rpt
}

# Figures go to one file of name and value lines, which each step extends
# and the report step turns into the table.
proc eco_route_record {name value} {
    set handle [open [eco_route_file figures.txt] a]
    puts $handle [list $name $value]
    close $handle
    puts "eco_route: $name $value"
}

proc eco_route_figures {} {
    set figures [dict create]
    set handle [open [eco_route_file figures.txt]]
    while {[gets $handle line] >= 0} {
        dict set figures {*}$line
    }
    close $handle
    return $figures
}

proc eco_route_write_list {suffix items} {
    set handle [open [eco_route_file $suffix] w]
    foreach item $items {
        puts $handle $item
    }
    close $handle
}

proc eco_route_read_list {suffix} {
    set handle [open [eco_route_file $suffix]]
    set items [split [string trimright [read $handle] \n] \n]
    close $handle
    return $items
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# A net's detailed wire as its entry count and a checksum of every entry's
# opcode and data, so that any change of a shape, a via or the order of
# either shows.
proc eco_route_wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set count [$wire length]
    set words {}
    for {set index 0} {$index < $count} {incr index} {
        lappend words [$wire getOpcode $index] [$wire getData $index]
    }
    return [list $count [zlib crc32 $words]]
}

proc eco_route_signal_net {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Signature of every routed signal and clock net, by name.
proc eco_route_wire_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![eco_route_signal_net $net]} {
            continue
        }
        set signature [eco_route_wire_signature $net]
        if {$signature ne ""} {
            dict set signatures [$net getName] $signature
        }
    }
    return $signatures
}

# Names of the nets outside the ECO whose wire differs from its signature.
proc eco_route_changed_wires {signatures touched} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name signature} $signatures {
        if {[dict exists $touched $name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL" || [eco_route_wire_signature $net] ne $signature} {
            lappend changed $name
        }
    }
    return $changed
}

# Names of the nets, among those given, that have no wire.
proc eco_route_unrouted {names} {
    set block [ord::get_db_block]
    set unrouted {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    return $unrouted
}

# ------------------------------------------------------------------------------
# Parasitics and misses
# ------------------------------------------------------------------------------

# One reading of the extracted parasitics for each corner of the design.
proc eco_route_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $::env(DESIGN_NAME).totCap
    eco_route_read_spef $spef
    set_propagated_clock [all_clocks]
}

proc eco_route_read_spef {spef} {
    if {[env_var_exists_and_non_empty CORNERS]} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# Worst slack and the count of failing endpoints or pins, every corner.
proc eco_route_misses {label} {
    set misses [dict create \
        setup_wns   [worst_slack -max] \
        setup_tns   [total_negative_slack -max] \
        setup_count [sta::endpoint_violation_count max] \
        hold_wns    [worst_slack -min] \
        hold_tns    [total_negative_slack -min] \
        hold_count  [sta::endpoint_violation_count min] \
        slew_count  [sta::max_slew_violation_count] \
        cap_count   [sta::max_capacitance_violation_count]]
    dict for {name value} $misses {
        eco_route_record ${label}_$name $value
    }
    return $misses
}

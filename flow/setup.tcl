# ==============================================================================
# setup.tcl    Queries shared by the flow's hook scripts
# ==============================================================================

# The clock port behind a clock pin, traced back through clock gates, buffers
# and inverters. Returns an empty string for a pin that no port clocks.
proc scd_clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next "NULL"
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {CLK A}} {
                set next [$term getNet]
            }
        }
        set net $next
    }
    return ""
}

# The tile column of a register file, taken from its instance name.
proc scd_tile_column {inst} {
    if {![regexp {gen_column\\?\[(\d+)\\?\]} [$inst getName] -> column]} {
        error "no tile column in [$inst getName]"
    }
    return $column
}

proc scd_register_files {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
            lappend found $inst
        }
    }
    return $found
}

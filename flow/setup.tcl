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

# No clock-wide bound may be left without its endpoints: the written
# constraints are searched for a maximum delay or false path from a clock
# that names no -to list. The reset ports' bounds have no -to by design.
proc scd_check_clock_bounds {written} {
    write_sdc $written
    set handle [open $written]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set blanket 0
    foreach line [split $text "\n"] {
        if {[regexp {^set_(max_delay|false_path)\M.*-from\s+\[get_clocks} $line]
            && ![regexp {\s-to\s} $line]} {
            puts "scd_check_clock_bounds: bound without endpoints: $line"
            incr blanket
        }
    }
    if {$blanket} {
        error "scd_check_clock_bounds: $blanket bounds lost their endpoints"
    }
}

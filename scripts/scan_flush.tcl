# ==============================================================================
# scan_flush.tcl    Netlist and traced scan chains for the flush
# ==============================================================================

# Run in openroad with SCD_DB naming the database and SCAN_DIR the output
# folder. The database is only read. Exits non-zero when the traced chains do
# not cover every scan flop exactly once, each from its own port.

source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]

set scan_dir $::env(SCAN_DIR)
file mkdir $scan_dir
read_db $::env(SCD_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Taps, fill and decaps have supply pins alone and no model in simulation.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [file join $scan_dir scd_top.v]

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Each chain is followed back from its scan_out port through SI pins,
# buffers and inverters until a port drives the net. Any other cell on the
# way ends the trace as broken.
proc scan_trace {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        return [dict create source "" flops {} inversions 0 error "no port $port_name"]
    }
    set net [$bterm getNet]
    set flops {}
    set inversions 0
    set steps 0
    set limit [llength [$block getInsts]]
    while {1} {
        if {$net eq "NULL"} {
            return [dict create source "" flops $flops inversions $inversions error "open net"]
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [dict create source [$term getName] flops [lreverse $flops] \
                            inversions $inversions error ""]
            }
        }
        set drivers {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend drivers $term
            }
        }
        if {[llength $drivers] != 1} {
            return [dict create source "" flops $flops inversions $inversions \
                        error "[llength $drivers] drivers on [$net getName]"]
        }
        set inst   [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        switch -regexp -- $master {
            {^SDFH} {
                lappend flops $inst
                incr inversions
                set pin SI
            }
            {^(BUF|HB)} {
                set pin A
            }
            {^(INV|CKINV)} {
                incr inversions
                set pin A
            }
            default {
                return [dict create source "" flops $flops inversions $inversions \
                            error "[$inst getName] ($master) in the path"]
            }
        }
        set net [[$inst findITerm $pin] getNet]
        if {[incr steps] > $limit} {
            return [dict create source "" flops $flops inversions $inversions error "loop"]
        }
    }
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
    incr chain_count
}
if {!$chain_count} {
    error "scan_flush.tcl: no scan_out ports"
}

# ------------------------------------------------------------------------------
# Structure checks
# ------------------------------------------------------------------------------

# Clock ports are looked up once for each clock net, since the walk back
# through a net of thousands of sinks is slow.
set clock_ports [dict create]
proc scan_clock_port {inst} {
    global clock_ports
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {![dict exists $clock_ports $net]} {
        dict set clock_ports $net [scd_clock_port $iterm]
    }
    return [dict get $clock_ports $net]
}

set problems {}
set seen [dict create]
set traces {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set trace [scan_trace "scan_out\[$chain\]"]
    if {[dict get $trace error] ne ""} {
        lappend problems "chain $chain: trace broken, [dict get $trace error]"
    } elseif {[dict get $trace source] ne "scan_in\[$chain\]"} {
        lappend problems "chain $chain: starts at [dict get $trace source]"
    }

    set domains [dict create]
    foreach inst [dict get $trace flops] {
        if {[dict exists $seen $inst]} {
            lappend problems "chain $chain: [$inst getName] also on chain [dict get $seen $inst]"
        } else {
            dict set seen $inst $chain
        }
        dict incr domains [scan_clock_port $inst]
    }
    set expected [expr {$chain == $chain_count - 1 ? "apb_pclk" : "core_clk"}]
    foreach domain [dict keys $domains] {
        if {$domain ne $expected} {
            lappend problems "chain $chain: [dict get $domains $domain] flops clocked from '$domain'"
        }
    }
    dict set trace domains $domains
    lappend traces $trace
}

foreach inst $scan_flops {
    if {![dict exists $seen $inst]} {
        lappend problems "[$inst getName] is on no chain"
    }
}

# Full scan: every other flip-flop or latch of the kit is a fault too, but
# the synchronizer stages, which keep their asynchronous clear and no scan.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master] || [string match SDFH* $master]} {
        continue
    }
    if {[string match DFFASR* $master] && [regexp {(^|\.)u_[a-z_]*sync\.} [$inst getName]]} {
        continue
    }
    lappend problems "[$inst getName] ($master) is a flop on no chain"
}

# ------------------------------------------------------------------------------
# Chain description
# ------------------------------------------------------------------------------

set lengths    {}
set parities   {}
set sources    {}
set order_file [open [file join $scan_dir scan_chains.txt] w]
puts $order_file [format "%-6s %-14s %7s %10s  %s" chain source flops inversions domains]
set chain 0
foreach trace $traces {
    set count [llength [dict get $trace flops]]
    set inversions [dict get $trace inversions]
    set source [dict get $trace source]
    set source_index -1
    regexp {^scan_in\[(\d+)\]$} $source -> source_index
    if {[dict get $trace error] ne ""} {
        set count -1
    }
    lappend lengths  $count
    lappend parities [expr {$inversions % 2}]
    lappend sources  $source_index

    set domain_text [join [lmap {name flops} [dict get $trace domains] {string cat "$name $flops"}] ", "]
    set line [format "%-6d %-14s %7d %10d  %s" $chain [expr {$source eq "" ? "-" : $source}] \
                  $count $inversions $domain_text]
    puts $order_file $line
    puts "scan_flush: $line"
    incr chain
}
puts $order_file ""
set chain 0
foreach trace $traces {
    puts $order_file "chain $chain"
    foreach inst [dict get $trace flops] {
        puts $order_file "  [$inst getName]"
    }
    incr chain
}
close $order_file

# Chain table for the testbench, with -1 for a chain whose trace broke.
# Functions rather than array parameters keep it readable by Icarus too.
proc scan_table_function {handle name type values fallback} {
    puts $handle "function automatic $type ${name}(input int chain);"
    puts $handle "  case (chain)"
    set index 0
    foreach value $values {
        puts $handle [format "    %2d: return %s;" $index $value]
        incr index
    }
    puts $handle "    default: return $fallback;"
    puts $handle "  endcase"
    puts $handle "endfunction"
}
set header [open [file join $scan_dir scan_chains.svh] w]
puts $header "localparam int SCAN_CHAINS = $chain_count;"
scan_table_function $header scan_length   int $lengths  -1
scan_table_function $header scan_inverted bit $parities 0
scan_table_function $header scan_source   int $sources  -1
close $header

puts "scan_flush: [llength $scan_flops] scan flops, [dict size $seen] on $chain_count chains"
foreach problem [lrange $problems 0 19] {
    puts "scan_flush: structure FAIL: $problem"
}
if {[llength $problems] > 20} {
    puts "scan_flush: structure FAIL: [expr {[llength $problems] - 20}] more findings"
}
if {[llength $problems]} {
    exit 1
}
puts "scan_flush: structure PASS"
exit 0

# ==============================================================================
# scan_flush_fault.tcl    Database copy with chain 3 fed from chain 7
# ==============================================================================

read_db $::env(SCD_DB)
set block [ord::get_db_block]

# Scan flops of a chain, walked back from its scan_out port
proc fault_chain_flops {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            lappend flops $driver
            set net [[$driver findITerm SI] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return [lreverse $flops]
}

set victims [fault_chain_flops 3]
set donors  [fault_chain_flops 7]
if {[llength $victims] < 3 || [llength $donors] < 3} {
    error "scan_flush_fault.tcl: chains 3 and 7 not found"
}
set victim [lindex $victims [expr {[llength $victims] / 2}]]
set donor  [lindex $donors  [expr {[llength $donors] / 2}]]

set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect [[$donor findITerm QN] getNet]
puts "scan_flush_fault: SI of [$victim getName] (chain 3, flop [lsearch $victims $victim])\
      now on QN of [$donor getName] (chain 7, flop [lsearch $donors $donor])"

write_db $::env(SCAN_FAULT_DB)

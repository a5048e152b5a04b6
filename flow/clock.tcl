# ==============================================================================
# clock.tcl    Clock tree preparation
# ==============================================================================

source $::env(SCD_FLOW)/setup.tcl

# ------------------------------------------------------------------------------
# Scan chains on the legal placement
# ------------------------------------------------------------------------------

# The chains are stitched again in the order of clock groups, now that
# every flop has its final place and clock gate.
source $::env(SCD_FLOW)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Register file clock pins
# ------------------------------------------------------------------------------

# The tree builder puts macros on a macro tree of their own, which clocks them
# well before the flops around them. Their clock pins leave the tree here and
# are hung on the register tree's nearest leaves once it is built.
set ::scd_detached_clocks {}
foreach inst [scd_register_files] {
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock.tcl: [$inst getName]/$pin is not connected"
        }
        lappend ::scd_detached_clocks [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "clock.tcl: [llength $::scd_detached_clocks] register file clock pins detached"

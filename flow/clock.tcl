# ==============================================================================
# clock.tcl    Clock tree preparation
# ==============================================================================

source $::env(SCD_FLOW)/setup.tcl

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

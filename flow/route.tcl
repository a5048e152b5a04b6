# ==============================================================================
# route.tcl    Routing rules set ahead of global routing
# ==============================================================================

# The tree builder gives the upper clock nets a double-spacing rule. Global
# routing cannot fit those nets of the gated Chase stage trees through the
# middle of the core, and it takes the rule off one net per 30 rounds of
# rip-up, so every clock net is routed at the default width and spacing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "route.tcl: non-default rule taken off $cleared clock nets"

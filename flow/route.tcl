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

# Hold repair at global routing aims 12 ps past the constraints' 8 ps of
# hold uncertainty, where the clock tree stage aims 5 (HOLD_SLACK_MARGIN).
# In run pass-4 that stage left every endpoint at +5.0 ps or more on the
# global routes' estimate, and the routed block then read -6.2 ps (the ECO's
# extracted reading) and -4.15 ps at FF in sign-off (75 endpoints, all from
# u_store.capture_llr to u_chase.stage1_magnitude, whose gated trees end
# 70 ps apart): the estimate was up to 11.2 ps optimistic there. The
# threshold ECO after routing could slow only four cells on those paths,
# whose other cells are already of the slowest flavour.
set ::env(HOLD_SLACK_MARGIN) 12
puts "route.tcl: hold margin $::env(HOLD_SLACK_MARGIN) ps for the repair after global routing"

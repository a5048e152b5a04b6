# ==============================================================================
# stale_bounds.tcl    Crossing bound left behind by a replaced flop
# ==============================================================================

# Run through the flow's 'run' target with SCD_FAULT_SOURCE naming a
# synthesized database. Every plain flop is replaced the way scan_swap.tcl
# replaces them, but without reading the constraints again, so
# scd_check_clock_bounds must stop the script.

source $::env(SCD_FLOW)/setup.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCD_FAULT_SOURCE)
read_sdc $::env(SCD_SDC)

set block [ord::get_db_block]
set replaced 0
foreach victim [$block getInsts] {
    set master [$victim getMaster]
    if {![string match DFFHQN* [$master getName]]} {
        continue
    }
    set name [$victim getName]
    set nets {}
    foreach iterm [$victim getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $victim
    set copy [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$copy findITerm $pin] connect $net
    }
    incr replaced
}
puts "stale_bounds: $replaced flops replaced without reading the constraints again"

scd_check_clock_bounds [file join [file dirname $::env(SCD_FAULT_SOURCE)] stale_bounds.sdc]

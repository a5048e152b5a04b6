# ==============================================================================
# pins.tcl    Block pins by interface and die edge
# ==============================================================================

# Pins are placed FIXED. The flow clears FOOTPRINT_TCL after the floorplan
# stage, so its I/O placement step still runs, and it moves every pin that is
# not fixed.

proc scd_place_edge {edge ports start end} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]

    # M4 and M5 tracks share a 0.048 um pitch at a 0.012 um offset.
    if {$edge in {west east}} {
        set layer [$tech findLayer M4]
    } else {
        set layer [$tech findLayer M5]
    }
    set offset [expr {round(0.012 * $dbu)}]
    set pitch  [expr {round(0.048 * $dbu)}]

    set count [llength $ports]
    set step [expr {double($end - $start) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$start + ($index + 0.5) * $step}]
        set track [expr {round(($along * $dbu - $offset) / $pitch) * $pitch + $offset}]
        set along [expr {double($track) / $dbu}]
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
            south { set location [list $along 0.0] }
        }
        if {$edge in {west east}} {
            set size {0.240 0.024}
        } else {
            set size {0.024 0.240}
        }
        place_pin -pin_name $port -layer [$layer getName] -location $location \
            -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc scd_bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set middle      [expr {($core_left + $core_right) / 2}]

# The register files take the first 33.6 um at the north and south ends of
# the core, so the stream pins face the logic between them.
set band 36.0

# ------------------------------------------------------------------------------
# West edge: LLR input
# ------------------------------------------------------------------------------

set llr_ports [concat [lrange [scd_bus llr_in_data 256] 0 127] \
                      llr_in_valid llr_in_sob \
                      [lrange [scd_bus llr_in_data 256] 128 255]]
scd_place_edge west $llr_ports [expr {$core_bottom + $band}] [expr {$core_top - $band}]

# ------------------------------------------------------------------------------
# East edge: decoded output
# ------------------------------------------------------------------------------

set dec_ports [concat [lrange [scd_bus dec_out_data 64] 0 31] \
                      dec_out_valid dec_out_sob \
                      [lrange [scd_bus dec_out_data 64] 32 63]]
scd_place_edge east $dec_ports [expr {$core_bottom + $band}] [expr {$core_top - $band}]

# ------------------------------------------------------------------------------
# South edge: scan, clocks and resets, APB
# ------------------------------------------------------------------------------

# The core clock enters at the middle of the south edge.
scd_place_edge south {core_clk} [expr {$middle - 0.5}] [expr {$middle + 0.5}]

set scan_ports {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend scan_ports scan_en core_rst_n
scd_place_edge south $scan_ports [expr {$core_left + 2.0}] [expr {$middle - 2.0}]

set apb_ports [concat apb_pclk apb_presetn apb_psel apb_penable apb_pwrite \
                      [scd_bus apb_paddr 12] [scd_bus apb_pwdata 32] \
                      [scd_bus apb_prdata 32] apb_pready apb_pslverr]
scd_place_edge south $apb_ports [expr {$middle + 2.0}] [expr {$core_right - 2.0}]

# ==============================================================================
# macros.tcl    Tile-store SRAMs in the north and south bands
# ==============================================================================

source $::env(SCD_FLOW)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Bands and orientation
# ------------------------------------------------------------------------------

# Columns 0 to 3 form a row along the north edge of the core and 4 to 7 along
# the south edge, west to east. The pins sit on the macro's left edge, so the
# north row is turned R90 (pins on the south edge) and the south row R270
# (pins on the north edge), and every pin edge faces the engine.
set macro_width  33.600
set macro_height 8.360

# The outer macros stand flush with the core's west and east edges and the
# inner ones share the rest of the width evenly.
set gap [expr {($core_right - $core_left - 4 * $macro_width) / 3}]
if {$gap < 2 * $::env(MACRO_ROWS_HALO_X)} {
    error "macros.tcl: the core is [expr {$core_right - $core_left}] um wide, too narrow for four macros in a row"
}

# A corner goes on the nearest point of a grid of the given pitch and offset.
proc scd_snap {value pitch offset direction} {
    set steps [expr {($value - $offset) / $pitch}]
    if {$direction eq "up"} {
        set steps [expr {ceil($steps - 1e-6)}]
    } else {
        set steps [expr {floor($steps + 1e-6)}]
    }
    return [format %.3f [expr {$steps * $pitch + $offset}]]
}

# Corners are chosen so that every pin lands on an M5 track across (0.048 um
# pitch, 0.012 um offset) and an M4 track upright, with x on the 0.054 um
# site grid too. For R90 the pin centres lie 33.54 - 0.144k um right of the
# corner and 0.012 um above it; for R270 0.060 + 0.144k um right and
# 8.348 um above.
set north_x_offset 0.216
set south_x_offset 0.000
set x_pitch        0.432
set north_y [scd_snap [expr {$core_top - $macro_height}] 0.048 0.000 down]
set south_y [scd_snap $core_bottom 0.048 0.016 up]

set placed 0
foreach inst [scd_register_files] {
    set column [scd_tile_column $inst]
    set slot   [expr {$column % 4}]
    set target [expr {$core_left + $slot * ($macro_width + $gap)}]
    if {$column < 4} {
        set orient R90
        set y $north_y
        set offset $north_x_offset
    } else {
        set orient R270
        set y $south_y
        set offset $south_x_offset
    }
    if {$slot < 2} {
        set x [scd_snap $target $x_pitch $offset up]
    } else {
        set x [scd_snap $target $x_pitch $offset down]
    }
    if {$x + $macro_width > $core_right} {
        set x [scd_snap [expr {$core_right - $macro_width}] $x_pitch $offset down]
    }

    # The location is the corner of the turned macro, as in DEF.
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr placed
}

if {$placed != 8} {
    error "macros.tcl: placed $placed register files, expected 8"
}

# ------------------------------------------------------------------------------
# Pin channels
# ------------------------------------------------------------------------------

# A soft blockage along every pin edge keeps global placement out of the
# channel, so that escape and hold buffers (about five for each of the 146
# input pins) can be legalised there.
set channel [expr {round(6.480 * $dbu)}]
foreach inst [scd_register_files] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R90"} {
        set bottom [expr {[$box yMin] - $channel}]
        set top    [$box yMin]
    } else {
        set bottom [$box yMax]
        set top    [expr {[$box yMax] + $channel}]
    }
    set blockage [odb::dbBlockage_create $block [$box xMin] $bottom [$box xMax] $top]
    $blockage setSoft
}

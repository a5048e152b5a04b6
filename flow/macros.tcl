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

# Columns 0 to 3 stand along the north edge of the core and 4 to 7 along the
# south edge, west to east. The first two of a band stand at the west end
# and the last two at the east end, so that the Chase engine, which fills
# the middle, reaches into the bands without routing over a macro. In the
# first pass, with one macro in the middle of each quarter, global routing
# overflowed on M6 over the second macro of each band.
#
# The macros keep their rows parallel to the standard-cell rows, because the
# router finds no access point on the first read-data pin of a macro turned
# by 90 degrees. The pins sit on the macro's west edge, so the western pair
# is mirrored (MY) and every pin edge faces the middle. Each pin edge has a
# channel, and the next macro stands one row halo beyond it.
set macro_width  8.360
set macro_height 33.600
set channel_width 6.480
set step [expr {$macro_width + $channel_width + $::env(MACRO_ROWS_HALO_X)}]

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

# Corners lie on the 0.054 um site grid, and every pin on an M4 track
# (0.048 um pitch, 0.012 um offset). Pin centres stand 0.060 + 0.144k um
# above the corner, so y is a multiple of 0.048. On the 0.432 um common
# grid, an unturned macro's pin edge lies on an M5 track and a mirrored
# macro's within 2 nm of one.
set x_pitch 0.432
set north_y [scd_snap [expr {$core_top - $macro_height}] 0.048 0.000 down]
set south_y [scd_snap $core_bottom 0.048 0.000 up]

set slot_x(0) [scd_snap $core_left $x_pitch 0.162 up]
set slot_x(1) [scd_snap [expr {$slot_x(0) + $step}] $x_pitch 0.162 up]
set slot_x(3) [scd_snap [expr {$core_right - $macro_width}] $x_pitch 0.000 down]
set slot_x(2) [scd_snap [expr {$slot_x(3) - $step}] $x_pitch 0.000 down]

set placed 0
foreach inst [scd_register_files] {
    set column [scd_tile_column $inst]
    set slot   [expr {$column % 4}]
    set orient [expr {$slot < 2 ? "MY" : "R0"}]
    set y      [expr {$column < 4 ? $north_y : $south_y}]

    $inst setOrient $orient
    $inst setLocation [expr {round($slot_x($slot) * $dbu)}] [expr {round($y * $dbu)}]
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
set channel [expr {round($channel_width * $dbu)}]
foreach inst [scd_register_files] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set left  [$box xMax]
        set right [expr {[$box xMax] + $channel}]
    } else {
        set left  [expr {[$box xMin] - $channel}]
        set right [$box xMin]
    }
    set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
    $blockage setSoft
}

# ==============================================================================
# layout_boxes.tcl    Instance, channel and pin boxes for the layout picture
# ==============================================================================

# Run through the flow's 'run' target with SCD_IMAGE_ODB and SCD_IMAGE_BOXES.
# Each line holds a kind and a box in database units; layout_image.py draws
# them with klayout.

read_db $::env(SCD_IMAGE_ODB)
set block [ord::get_db_block]
set out [open $::env(SCD_IMAGE_BOXES) w]

proc put_box {out kind box} {
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put_box $out die [$block getDieArea]

# Cells by unit, taken from the first part of their name
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        put_box $out macro [$inst getBBox]
        continue
    }
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set unit other
    regexp {^(u_[a-z]+)} [$inst getName] -> unit
    put_box $out $unit [$inst getBBox]
}

foreach blockage [$block getBlockages] {
    put_box $out channel [$blockage getBBox]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        put_box $out pin [$bpin getBBox]
    }
}
close $out

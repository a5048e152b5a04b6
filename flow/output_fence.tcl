# ==============================================================================
# output_fence.tcl    Decoded-output registers fenced beside their pins
# ==============================================================================

# Sourced by scan_stitch.tcl after global placement. Placement left the
# output registers about 50 um from their pins (run pass-6), so the block's
# clock-to-output time carried that wire. An exclusive region along the east
# edge of the core, over the span of the decoded-output pins, holds every
# register that drives one of them, and each register is put beside its pin
# for the legalizer; other cells, the port buffers among them, stay outside.
# A region written at the floorplan stopped global placement (GPL-0305),
# which counted 1,756.9 um2 of fixed cells into the 335.7 um2 region and
# took a target density of -0.01 there.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Registers behind the output pins
# ------------------------------------------------------------------------------

# Each pin is followed back through the logic between it and its registers,
# at most three cells deep (dec_out_valid leaves through a NOR2). The core
# reset synchronizer also gates dec_out_valid, but it drives the reset of
# the whole core, so it stays where placement puts it.
proc scd_port_registers {bterm} {
    set found {}
    set nets [list [list [$bterm getNet] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net depth
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set driver [$term getInst]
            if {[string match DFFASR* [[$driver getMaster] getName]]} {
                continue
            } elseif {[$driver findITerm CLK] ne "NULL"} {
                lappend found $driver
            } elseif {$depth < 3} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend nets [list [$input getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return $found
}

set registers [dict create]
set places    [dict create]
set pin_low  ""
set pin_high ""
foreach bterm [$block getBTerms] {
    if {![string match dec_out_* [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found [scd_port_registers $bterm]
    if {![llength $found]} {
        error "output_fence.tcl: no register behind [$bterm getName]"
    }
    foreach register $found {
        dict set registers [$register getName] $register
        dict set places [$register getName] [list $y]
    }
    if {$pin_low eq "" || $y < $pin_low} {
        set pin_low $y
    }
    if {$pin_high eq "" || $y > $pin_high} {
        set pin_high $y
    }
}
if {![dict size $registers]} {
    error "output_fence.tcl: no decoded-output register found"
}

# ------------------------------------------------------------------------------
# Fence
# ------------------------------------------------------------------------------

# 2.16 um of row width (about one SDFHx2 beside each row's end cap) over the
# pins' span and 2.16 um past each end; the registers fill about a tenth of
# it, so that each can stand beside its own pin.
set margin [expr {round(2.16 * $dbu)}]
set west   [expr {[$core xMax] - round(2.16 * $dbu)}]
set south  [expr {max([$core yMin], $pin_low - $margin)}]
set north  [expr {min([$core yMax], $pin_high + $margin)}]

set region [odb::dbRegion_create $block output_registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $west $south [$core xMax] $north
set group [odb::dbGroup_create $region output_registers]
dict for {name register} $registers {
    $group addInst $register
    lassign [dict get $places $name] y
    $register setLocation $west [expr {max($south, min($north - [[$register getMaster] getHeight], $y))}]
}
puts [format "output_fence.tcl: %d registers fenced in %.3f %.3f %.3f %.3f um" \
    [dict size $registers] [expr {double($west) / $dbu}] [expr {double($south) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double($north) / $dbu}]]

# ==============================================================================
# macro_pin_access.tcl    Router pin access of one register file
# ==============================================================================

# Run in openroad with SCD_ORIENT naming the orientation. A lone register
# file is placed in an empty block with every signal pin on a net of its
# own, and the detailed router's pin access must find a point on each pin.
# The corner has the same phase on the 0.432 um grid as in the floorplan, so
# that the pins lie on their M4 tracks.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

set db     [ord::get_db]
set chip   [odb::dbChip_create $db [$db getTech]]
set block  [odb::dbBlock_create $chip macro_access]
$block setDieArea [odb::Rect x 0 0 60000 60000]

set master [$db findMaster fakeregfile_128x64]
set inst   [odb::dbInst_create $block $master u_regfile]
set corners {
    R0   {20304 10032}
    MY   {20466 10032}
    MX   {20304 10008}
    R180 {20466 10008}
    R90  {20520 10032}
}
$inst setOrient $::env(SCD_ORIENT)
$inst setLocation {*}[dict get $corners $::env(SCD_ORIENT)]
$inst setPlacementStatus FIRM

set pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    [$inst findITerm [$mterm getName]] connect [odb::dbNet_create $block "net_[$mterm getName]"]
    incr pins
}

source $platform/openRoad/make_tracks.tcl

if {[catch {pin_access} message]} {
    puts "macro_pin_access: $::env(SCD_ORIENT) FAIL, $message"
    exit 1
}
puts "macro_pin_access: $::env(SCD_ORIENT) PASS, $pins signal pins reached"

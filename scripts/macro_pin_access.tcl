# ==============================================================================
# macro_pin_access.tcl    Router pin access of one turned register file
# ==============================================================================

# Run in openroad with SCD_ORIENT naming the orientation. A lone register
# file is placed in an empty block with every signal pin on a net of its
# own, and the detailed router's pin access must find a point on each pin.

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
$inst setOrient $::env(SCD_ORIENT)
$inst setLocation 20000 10000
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

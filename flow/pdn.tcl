# ==============================================================================
# pdn.tcl    Block grid from M1 rails to M7 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# M7 straps are the block's supply pins. The chip's M8 straps cross them, and
# M8 and M9 stay free for the chip's grid.
#
# A pair of M7 straps every 5.4 um. At 10.8 um the register files in the
# corners drew their 8.9 mW (Liberty power plus the specification's 3 mW)
# through one M7 strap each and 3 um of M6 beside it: sign-off read 3.69% of
# static drop on VSS (run eco-4). The grid study of the same placement read
# 2.48% on VSS and 2.39% on VDD with the pitch halved (run grid-1). The M7
# signal wiring was 23.6 mm of 1,086 mm, so the straps cost little room.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 5.400 -offset 2.700 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart, and the kit's deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------

# The macros' M4 rails run east to west, so the core's M5 straps cross them
# and meet them through V4 cuts.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
    -halo {1.080 1.080 1.080 1.080} -grid_over_boundary

add_pdn_connect -grid sram -layers {M4 M5}

# ==============================================================================
# rc.tcl    Layer parasitics with clock wires on their layers
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree routes on M5
# and above (19 ohm/um), so clock nets take the M5 and M6 figures.
set_wire_rc -clock -layers {M5 M6}

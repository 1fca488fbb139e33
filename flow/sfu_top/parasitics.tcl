source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the top's tree runs on
# M4 to M7 (M5 has 19 ohm/um), so clock estimates take M5.
set_wire_rc -clock -layer M5

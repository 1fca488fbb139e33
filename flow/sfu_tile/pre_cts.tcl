# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 to M6 (M5 has 19 ohm/um), so the tree is sized for M5 wires instead.
set_wire_rc -clock -layer M5

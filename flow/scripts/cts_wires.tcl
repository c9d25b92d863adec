# CLOCK WIRES
# The platform estimates clock wires at the M2 to M3 average (51 ohm/um); the tree runs on M4 and above.
set_wire_rc -clock -layer M5

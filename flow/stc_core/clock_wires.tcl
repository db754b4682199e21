# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, where the trees run on M5
# at 19.
set_wire_rc -clock -layer M5

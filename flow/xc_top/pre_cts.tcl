# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which sizes the trunk for a layer
# far worse than the M4 to M7 that it is routed on. M5 stands for that range.
set_wire_rc -clock -layer M5

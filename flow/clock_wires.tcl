# The platform prices clock wires at 51 ohm/um, more than any routing layer.
# The tree is routed on M4 to M6, so it is priced as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

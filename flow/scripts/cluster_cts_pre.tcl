# The tree is routed on M4 and M5, and the platform's clock wire values (51 ohm/um) are
# far from M5's 19, which overstated the insertion delay.
set_wire_rc -clock -layer M5

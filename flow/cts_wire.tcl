# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, nearly three times the layer that carries
# them, and the tree builder would then pad every leg. It gets that layer's own values.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

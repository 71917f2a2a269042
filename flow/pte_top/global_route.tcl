# LAYER ADJUSTMENTS
# M2 to M4 keep the platform's derating for pin access. M6 is the only layer above the
# 256x128 that runs east and west, so every wire between the two halves of the band passes
# the RAM on it or in the corridor beneath, and it holds almost no pins. Wires that cross
# above the band climb beside the RAM on M5 and M7. These three are derated less, M6 and M7
# not at all.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6-M7 0.0

# CLOCK LAYERS
# The tree builder times clock wires with M6's values, so the trunk and every net between
# tree levels are kept on M5 to M7. Left to the signal layers, the feed from a far lane's
# gate to its band registers ran 200 um on thin metal and arrived 50 ps late. Leaf nets,
# which reach register pins, keep the signal layers.
set_routing_layers -clock M5-M7

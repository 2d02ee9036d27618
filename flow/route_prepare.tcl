source [file join [file dirname [info script]] modes.tcl]

# LAYER ADJUSTMENT
# Over the macros only M6 runs east-west, and the routes overflowed there on
# edges that all had free tracks, 78 at a reserve of 0.15. No pin is reached
# on M6, so it keeps no reserve.
set_global_routing_layer_adjustment M6 0.0

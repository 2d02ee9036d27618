source [file join [file dirname [info script]] modes.tcl]

# LAYER ADJUSTMENT
# Over the macros only M6 runs east-west, and the first routes overflowed
# there alone, on edges that all had free tracks. No pin is reached on M6, so
# it keeps a smaller reserve than the layers below.
set_global_routing_layer_adjustment M6 0.15

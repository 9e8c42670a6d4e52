# Ahead of global routing and its repair: the HB delay cells for hold
source flow/hold_cells.tcl

# Global routing keeps the platform's quarter of every layer back for the
# detailed router. In run 11 the route after timing repair overflowed by one
# track in 26 cells at the west end of the pass-through corridor (x 8 to 12.5
# um, y 112 to 138.5 um), where each pass_in bit ran east out of its fence to
# its input and hold buffers and back to its flop. With a fifth held back it
# passed, but the detailed router kept one to four spacing markers there for
# two hours. The fence now holds the buffers too (see the floorplan script).
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Lichen-FSB global placement, scan chains and pins

source flow/session.tcl
load_design pdn

# The placer reads the layer adjustments too, so it keeps the platform's
# light one. The heavier ones are for global routing (congestion.tcl).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.05

# Target density: the cells fill 0.53 of the free core area as they enter
# and 0.58 after the tree and repair (run S). At a target of 0.70 the placer
# packed the middle of the core to 0.70 and left the corners empty, and the
# detailed router met 62,731 violations after two rounds, three quarters of
# them on Metal2 (run S). At 0.60 the cells spread over the whole core and
# end near 0.64 after repair.
#
# The first pass reads the pins where the floorplan fixed them. Without them
# (-skip_io) the arbiter settled against the east edge among the c2 and c3
# pins, and its compares overflowed there (run 009). The chains are then
# stitched by location.
global_placement -density 0.60
source flow/scan.tcl

# Reset and scan enable get balanced buffer trees (see place.tcl), held
# apart from the placer's own repair, which would chain them.
set index 0
foreach net [fanout_roots] {
  build_fanout_tree $net fanout_tree$index
  incr index
}
set_dont_touch [get_nets fanout_tree*]

# The timing-driven pass is also routability-driven: it inflates the cells in
# the bins that its congestion estimate finds full. Without it the arbiter's
# address compare packed to 656 router violations per thousand cells in a
# 600 um window after one round and the tree's global routes overflowed 78 to
# 120 times; with it the placement's global routes had no overflow and the
# window 284 per thousand cells (run W, record 027). Its setup loss at
# placement, -1.11 ns against -0.10, was a chain of 36 rebuffer cells; with
# the chains removed it is -0.57 ns (record 028).
#
# CI checks the placed design's constraints, floorplan and scan chains, not
# its slack or routability, and sets GLOBAL_PLACE_TIMING=0 to leave this pass
# out, since on the arbiter of 2e50a85 it takes over a quarter of an hour at
# 4 threads.
if {![info exists ::env(GLOBAL_PLACE_TIMING)] || $::env(GLOBAL_PLACE_TIMING)} {
  global_placement -density 0.60 -timing_driven -routability_driven
}

# Timing-driven placement adds buffers, which need their supplies.
global_connect

write_db $build/global_place.odb

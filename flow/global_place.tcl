# Lichen-FSB global placement, scan chains and pins

source flow/session.tcl
load_design pdn

# The placer reads the layer adjustments too, so it keeps the platform's
# light one. The heavier ones are for global routing (congestion.tcl).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.05

# A first pass without the pins places the logic by its connections alone.
# The chains are then stitched by location, and the pins follow their logic.
global_placement -skip_io -density 0.60
source flow/scan.tcl
source flow/pins.tcl

global_placement -density 0.60 -timing_driven

# Timing-driven placement adds buffers, which need their supplies.
global_connect

write_db $build/global_place.odb

# Global routing of the placed design, to read its congestion before the
# clock tree. The database is not kept.

source flow/session.tcl
load_design place

# Metal2 is the cells' pin layer and crowds first, so it keeps the most
# room. Metal3 is shared by the cluster pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $build/congestion.rpt

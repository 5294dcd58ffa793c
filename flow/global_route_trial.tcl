# Lichen-FSB global routing of a clock-tree database with given layer adjustments
#
#   TRIAL_DB=build/u1/cts.odb TRIAL_ADJUST="0.45 0.30 0.05 0.05" TRIAL_OUT=build/g1 \
#     openroad -threads 2 -no_init -exit flow/global_route_trial.tcl
#
# The adjustments are for Metal2 to Metal5. The routes are written for
# flow/route_window.tcl, without the antenna cells and repair of route.tcl.

source flow/session.tcl
set ::clock_tree_built 1
read_db $::env(TRIAL_DB)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} value $::env(TRIAL_ADJUST) {
  set_global_routing_layer_adjustment $layer $value
}

set out $::env(TRIAL_OUT)
file mkdir $out
global_route -verbose -congestion_iterations 10 -allow_congestion -resistance_aware \
  -congestion_report_file $out/congestion.rpt
write_db $out/route.odb

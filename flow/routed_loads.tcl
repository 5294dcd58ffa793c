# Lichen-FSB stronger drivers for the heavily loaded nets of the routed
# database, and routing of the nets they touch

source flow/session.tcl
source flow/loads.tcl
set ::clock_tree_built 1

# The stage runs twice: on detail_route.odb, and again on its own result,
# because the nets that the first pass routes again can come out long too
# (run AC: 930 failing paths before the first pass, setup -0.487 ns after it
# on drive-1 flip-flop and inverter outputs at 0.19 to 0.21 pF).
set from $::env(LOADS_FROM)
set to $::env(LOADS_TO)
load_design $from

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list -output_drc $build/${to}_drc.rpt -output_maze $build/${to}_maze.log -verbose 1]

# heavily loaded nets
# The repair of route.tcl reads the global routes, and the detailed wires of
# long nets come out longer. On run Z sign-off found 16 capacitance and 5
# slew misses, and its worst setup path ends in an a221oi_1 and a nand4_1
# that take about 1 ns each on 0.06 to 0.07 pF of wire. detail_route.tcl's
# extraction is read here with the slow wire capacitance times 1.12 / 0.95,
# so that a net listed for a limit is within 5% of it in sign-off, and
# setup lists the drivers over 0.5 ns of output slew on paths that miss.
# Extracting in this session would break the router's patches (DRT-1010).
scale_spef $build/$from.spef $build/${to}_margin.spef [expr {1.12 / 0.95}]
read_spef -corner slow $build/${to}_margin.spef
read_spef -corner fast $build/${from}_fast.spef
report_slack "routed, 5% more wire at slow"
write_heavy_nets $build/$to.txt 0.5

# stronger drivers
# Resizing and buffering time on the global routes, as route.tcl does.
set before [record_nets]
set unchanged [cell_masters]
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
# insert_buffer places its buffer with the detailed placer, which
# check_placement sets up (without it OpenROAD stops on SIGFPE in
# Opendp::pointOffMacro).
check_placement
strengthen_drivers $build/$to.txt [platform_unused]
estimate_parasitics -global_routing
if {[sta::worst_slack_cmd min] < 0.03} {
  repair_timing -hold -hold_margin 0.03
}
report_slack "stronger drivers, global routes"
legalize_changed $unchanged

# routing of the changed nets and the clock trunk nets (loads.tcl)
drop_changed_wires $before
global_route -end_incremental -resistance_aware
filler_placement $fillers
check_placement -verbose
detailed_route {*}$route_args
antenna_rounds 3 $fillers $route_args
puts "router violations: [drt::detailed_route_num_drvs]"

# The database is written before extraction, which drops the router's patches.
global_connect
write_db $build/$to.odb
read_extraction $to
report_slack "routed, stronger drivers"
report_clock_arrivals "routed, stronger drivers"
report_hold_buffers "routed, stronger drivers"
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

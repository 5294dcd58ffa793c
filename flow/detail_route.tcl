# Lichen-FSB fill, detailed routing, antennas and timing on extracted wires

source flow/session.tcl
set ::clock_tree_built 1
load_design route

if {![grt::have_routes]} {
  error "route.odb holds no global routes"
}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# filler cells
# Fill goes in before detailed routing, so the router sees it. No decap cells.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose

# detailed routing
# Wires stay on Metal2 to Metal5. The router still reaches the Metal1 cell
# pins by vias.
set route_args [list -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -verbose 1]

# A trial on a placement that still overflows stops the router after
# DROUTE_END_ITER rounds and keeps its violations for the record. Such a
# trial also sets ANTENNA_ROUNDS to 0, since each round routes the whole
# design again. The repair on the extracted wires is a stage of its own
# (routed_repair.tcl).
set antenna_rounds 3
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_args -droute_end_iter $::env(DROUTE_END_ITER)
}
if {[info exists ::env(ANTENNA_ROUNDS)]} { set antenna_rounds $::env(ANTENNA_ROUNDS) }
detailed_route {*}$route_args

# antenna rounds (session.tcl)
antenna_rounds $antenna_rounds $fillers $route_args
puts "router violations: [drt::detailed_route_num_drvs]"

# The database is written before extraction, which drops the router's patches.
global_connect
write_db $build/detail_route.odb

# routed timing
# The platform's rules hold one RC model, so both corners read the same
# extraction.
read_extraction detail_route
report_slack "routed"

# reports
report_design_area
report_clock_arrivals "routed"
report_hold_buffers "routed"
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

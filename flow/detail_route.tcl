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
# trial also sets ANTENNA_ROUNDS and LAST_REPAIR to 0, since each of those
# routes the whole design again.
set antenna_rounds 3
set last_repair 1
if {[info exists ::env(DROUTE_END_ITER)]} {
  lappend route_args -droute_end_iter $::env(DROUTE_END_ITER)
}
if {[info exists ::env(ANTENNA_ROUNDS)]} { set antenna_rounds $::env(ANTENNA_ROUNDS) }
if {[info exists ::env(LAST_REPAIR)]} { set last_repair $::env(LAST_REPAIR) }
detailed_route {*}$route_args

# antenna rounds
# A round needs room for its diodes, so the fill comes out and goes back in.
set round 0
while {$round < $antenna_rounds && [check_antennas]} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $fillers
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $build/antenna.rpt
puts "router violations: [drt::detailed_route_num_drvs]"

proc read_extraction {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/detail_route.spef
  read_spef -corner slow $::build/detail_route.spef
  read_spef -corner fast $::build/detail_route.spef
}

# The database is written before extraction, which drops the router's patches.
global_connect
write_db $build/detail_route.odb

# routed timing
# The platform's rules hold one RC model, so both corners read the same
# extraction.
read_extraction
report_slack "routed"

# last repair
# Only when routed timing fails. The new and resized cells are placed, the
# wires of every net they touch are destroyed, and those nets are routed
# again, globally and then in detail.
if {$last_repair && ([sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0)} {
  set before [record_nets]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin 0.03
  detailed_placement -max_displacement {600 300}
  set changed [changed_nets $before]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "last repair: [llength $changed] nets routed again"
  global_route -end_incremental -resistance_aware
  filler_placement $fillers
  detailed_route {*}$route_args
  check_antennas -report_file $build/antenna.rpt
  puts "router violations after the last repair: [drt::detailed_route_num_drvs]"
  global_connect
  write_db $build/detail_route.odb
  read_extraction
  report_slack "routed, after the last repair"
}

# reports
report_design_area
report_clock_arrivals "routed"
report_hold_buffers "routed"
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

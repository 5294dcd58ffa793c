# Lichen-FSB repair on the extracted wires of the routed database, a trial
# stage (make routed-repair) that final.tcl does not read.
#
# On run Y's routed database (build y3) repair_design met 84 fanout
# violations that sign-off does not report, and buffered them together with
# the capacitance misses; the setup pass could only size and swap, since
# rebuffering fails on extracted parasitics (RSZ-0075). It estimated -1.14 ns
# against -1.57 ns, but rerouted and extracted the database read -3.01 ns
# (TNS -1,000.5), with 593 fF on a new fanout buffer and 153 pins over the
# slew limit. It needs parasitics for its new nets before it can join the
# chain again.

source flow/session.tcl
set ::clock_tree_built 1
load_design detail_route

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list -output_drc $build/routed_repair_drc.rpt -verbose 1]

# The routed wires are timed from detail_route.tcl's corner copies of its
# extraction. Extracting here would break the router's patches: in run Y the
# router then stopped on 23 non-orthogonal wires at pins (DRT-1010).
foreach corner {slow fast} {
  read_spef -corner $corner $build/detail_route_$corner.spef
}
report_slack "routed"

# repair
# Slew and capacitance first, then setup and hold. The new and resized cells
# are placed, the wires of every net they touch are destroyed, and those nets
# are routed again, globally and then in detail; antenna rounds follow, since
# rerouted long nets can break the ratio again.
# The setup pass skips buffer removal: in run Y its unbuffer move crashed
# OpenROAD (SIGSEGV in Resizer::stitchTrees under UnbufferMove::doMove).
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  set before [record_nets]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100 -skip_last_gasp -skip_buffer_removal
  repair_timing -hold -hold_margin 0.03
  detailed_placement -max_displacement {600 300}
  set changed [changed_nets $before]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "routed repair: [llength $changed] nets routed again"
  global_route -end_incremental -resistance_aware
  filler_placement $fillers
  detailed_route {*}$route_args
  antenna_rounds 3 $fillers $route_args
  puts "router violations after the repair: [drt::detailed_route_num_drvs]"
}

# The database is written before extraction, which drops the router's patches.
global_connect
write_db $build/routed_repair.odb
read_extraction routed_repair
report_slack "routed, after repair"
report_clock_arrivals "routed, after repair"
report_hold_buffers "routed, after repair"
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Lichen-FSB setup ECO on the routed database: other drives for the cells
# of the paths that miss setup, timed on the extracted wires, and routing of
# the nets they touch
#
# After two passes of routed_loads.tcl, run AF's extraction read setup
# -0.374 ns over 81 endpoints, all in the arbiter, on paths of about thirty
# cells with no driver over 0.5 ns of output slew, so routed_loads.tcl
# lists none of them. repair_timing cannot serve here: it times the cells
# that it changes on placement or global-route estimates, and the routed
# repair of run Y (routed_repair.tcl) read -1.14 ns on them and -3.01 ns
# extracted. This stage changes only masters (flow/setup_moves.tcl), so
# every net keeps the extracted wire that it is timed on until the nets of
# the changed cells are routed again at the end.

source flow/session.tcl
source flow/loads.tcl
source flow/setup_moves.tcl
set ::clock_tree_built 1

# The stage runs twice: on routed_loads_2.odb, and again on its own result
# (routed_setup_2), since the nets that a pass routes again come out with
# other wires (run AG: -0.071 ns on the extraction before routing, -0.177 ns
# after it).
set from $::env(SETUP_FROM)
set to $::env(SETUP_TO)
load_design $from

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_args [list -output_drc $build/${to}_drc.rpt -output_maze $build/${to}_maze.log -verbose 1]

# The extraction of the stage before, at both corners, as final.tcl and
# sign-off read it. Extracting in this session would break the router's
# patches (DRT-1010).
foreach corner {slow fast} {
  read_spef -corner $corner $build/${from}_$corner.spef
}
report_slack "routed"

# Paths are worked on until their slack reaches the margin, which leaves
# room for the wires that the changed nets get when routed again.
set margin 0.05
set rounds 8
set path_count 400
# the platform's unused cells and the flow's dont_use list (constrain_design)
set excluded [concat [platform_unused] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

set before [record_nets]
set unchanged [cell_masters]
# The incremental global route follows every change from here on.
remove_fillers
global_route -start_incremental
# Leaf clock buffers first: run AG's sign-off found 4 clock pins at 153.39 ps
# against 150 ps at typical (txn.g_entry[7].wb_slot_q[2]), and the frozen
# flow had no step that sizes leaf clock buffers after the clock tree.
size_leaf_clock_buffers 0.22
report_slack "routed, leaf clock buffers sized"
# No nand4_1 is split here (split_failing_nand4): the split cells' nets
# have no extracted wire until routed, and run AH (record 045) read
# -0.159 ns before routing and -0.188 ns after it with 7 splits.
# Leaf clock buffers too: on run AG's routed_setup database a buf_1 in
# place of the buf_4 that clocks arb.line_equal_q[22] read -0.129 ns
# where it had -0.177 ns (probe of 2026-12-25).
setup_moves $margin $rounds $path_count $excluded 1
report_slack "routed, larger drives on the extracted wires"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}

if {[info exists ::env(SETUP_TRIAL)]} {
  puts "SETUP_TRIAL set: stopped before legalization and routing"
  exit 1
}

# placement and routing of the changed cells
legalize_changed $unchanged
# the changed nets and the clock trunk nets (loads.tcl)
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
report_slack "routed, larger drives"
report_hold_buffers "routed, larger drives"
report_clock_arrivals "routed, larger drives"
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -violators

# Lichen-FSB kit-update ECO, stage 3: other drives for the cells that the
# extracted wires of eco_routed.odb load too heavily or that lie on paths
# that miss setup, and routing of the nets they touch (eco_sized.odb before
# the routing, eco_setup.odb after it)
#
# eco/place.tcl repairs on placement estimates. On run AF's database its
# extraction read setup -1.074 ns, recovery -0.096 ns and 4 pins over the
# capacitance limit, all behind fanout buffers of that repair (record 043).
# As flow/routed_setup.tcl does for the frozen design, this stage changes
# only masters while it times, so every net keeps its extracted wire until
# the nets of the changed cells are routed again at the end.

source eco/common.tcl

load_eco $eco/eco_routed.odb
load_frozen

# eco/route.tcl's extraction, with the slow wire capacitance times
# 1.12 / 0.95 as eco/loads.tcl reads it, so that a net listed for a limit
# is within 5% of it in sign-off and the moves below leave that much room.
scale_spef $eco/eco_routed.spef $eco/eco_setup_margin.spef [expr {1.12 / 0.95}]
read_spef -corner slow $eco/eco_setup_margin.spef
read_spef -corner fast $eco/eco_routed_fast.spef
report_slack "eco routed, 5% more wire at slow"

set excluded [concat $::banned [platform_unused] {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]
set before [record_nets]
set unchanged [cell_masters]
remove_fillers
global_route -start_incremental

# heavily loaded drivers: the next drive of each, and no buffer, whose nets
# would have no extracted wire to be timed on
write_heavy_nets $eco/eco_setup_loads.txt 0.5
strengthen_drivers $eco/eco_setup_loads.txt $excluded 0
report_slack "eco routed, stronger drivers"
setup_moves 0.05 8 400 $excluded
report_slack "eco routed, other drives on the paths"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}

legalize_changed $unchanged
# the changed nets and the clock trunk nets (flow/loads.tcl)
set changed [drop_changed_wires $before]
global_route -end_incremental -resistance_aware
check_banned "sized"
check_macros
write_db $eco/eco_sized.odb

filler_placement $fillers
check_placement -verbose
detailed_route {*}[route_args eco_setup 64]
puts "router violations: [drt::detailed_route_num_drvs]"
lappend changed {*}[eco_antenna_rounds eco_setup_antenna]
check_antennas -report_file $eco/eco_antenna.rpt
write_rerouted $eco/eco_rerouted_setup.txt $changed

check_banned "routed again"
check_macros
global_connect
write_db $eco/eco_setup.odb

# Lichen-FSB kit-update ECO, stage 2: fill, detailed routing of the
# changed nets and antenna repair (eco_routed.odb)

source eco/common.tcl

load_eco $eco/eco_placed.odb
load_frozen
if {![grt::have_routes]} {
  error "eco_placed.odb holds no global routes"
}

set rerouted {}
filler_placement $fillers
check_placement -verbose

# The router runs up to its default of 64 rounds and stops earlier at zero
# violations. On run Z's database with e9a3258's scripts it held 2
# violations (one Metal2 short) from round 11 through round 21, until a
# cell beside the short was moved five sites along its row. Record 035's
# run (a52a88d) stopped at a cap of 14 rounds with its count still falling
# (50,368 ... 14, 14, 2) and 2 Metal5 violations left beside the power
# straps.
detailed_route {*}[route_args eco_route 64]
puts "router violations: [drt::detailed_route_num_drvs]"

# antenna rounds (eco/common.tcl)
lappend rerouted {*}[eco_antenna_rounds eco_antenna]
check_antennas -report_file $eco/eco_antenna.rpt
write_rerouted $eco/eco_rerouted_route.txt $rerouted

check_banned "routed"
check_macros
global_connect
write_db $eco/eco_routed.odb

# Extraction of the routed wires with the updated kit's rules, for
# eco/setup.tcl, after the database is written, since extraction drops the
# router's patches.
read_eco_parasitics eco_routed 1.12

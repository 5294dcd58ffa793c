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

# antenna rounds
# Each round puts diodes on the nets over the ratio and routes again in this
# session, as detail_route.tcl does for the frozen design, whose three
# rounds left every clock trunk net whole. The routers of record 031's
# eco/route.tcl and record 032's eco/eco.tcl each started in a new session on
# a database whose trunk nets carried wires, and each cut some of them with
# no violation and no error. The nets whose pins the diodes changed or moved
# lose their wires first.
set antenna_rounds 3
set round 0
while {$round < $antenna_rounds && [check_antennas]} {
  remove_fillers
  set before [record_nets]
  repair_antennas sg13g2_antennanp -iterations 1
  set diode_nets [changed_nets $before]
  foreach net $diode_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  lappend rerouted {*}$diode_nets
  puts "antenna round $round: [llength $diode_nets] nets routed again"
  filler_placement $fillers
  detailed_route {*}[route_args eco_antenna$round 8]
  puts "router violations: [drt::detailed_route_num_drvs]"
  incr round
}
check_antennas -report_file $eco/eco_antenna.rpt
write_rerouted $eco/eco_rerouted_route.txt $rerouted

check_banned "routed"
check_macros
global_connect
write_db $eco/eco_routed.odb

# Lichen-FSB antenna cells at the SRAMs, global routing and timing on its wires

source flow/session.tcl
set ::clock_tree_built 1
load_design cts
corner_layer_rc $platform/setRC.tcl $platform/lef/sg13g2_tech.lef

# Signals stay on Metal2 to Metal5. TopMetal1 carries the grid and TopMetal2
# belongs to the chip. Clock nets go on Metal4 and Metal5, whose resistance
# is a quarter of Metal2's. On Metal2 and Metal3 the long trunk nets of
# dram_clk spread its arrivals to 0.97 ns, on Metal4 and Metal5 to 0.25 ns.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Capacity held back for pin access and the grid
# The detailed router's violations stay on Metal2 where global routing hands
# Metal2 to nets crossing between regions, since the cells' pins need it too.
# Metal4 and Metal5 run at a third of their capacity, so they keep little in
# reserve. On a 600 um window of run U's tree, 0.45, 0.30, 0.05 and 0.05 left
# 8,370 and 3,672 violations in two rounds against 9,643 and 5,596 with 0.30,
# 0.30, 0.10 and 0.10, and the whole design overflowed 78 times against 109.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# SRAM antenna cells
# The macros' LEF has no antenna values, so check_antennas can't see a long
# wire into a macro input or out of a macro output. Every macro input gets an
# sg13g2_antennanp beside its pin, and every gate that a macro drives gets one
# beside it. The cells start at their pin, just outside the macro edge, and
# detailed placement moves them into the rows. An input held by a tie cell
# within 20 um gets none, since its net is too short to collect charge, and
# the 1,300 tie-held pins would crowd the rows at the macro edges.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lassign [$driver getAvgXY] - driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) < 20 * $dbu} continue
      }
      set cell [odb::dbInst_create $block $diode sram_antenna_$count]
      [$cell findITerm A] connect $net
      place_beside_pin $cell $iterm 3.78
      $cell setPlacementStatus PLACED
      incr count
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        set cell [odb::dbInst_create $block $diode sram_antenna_$count]
        [$cell findITerm A] connect $net
        $cell setLocation {*}[[$load getInst] getLocation]
        $cell setPlacementStatus PLACED
        incr count
      }
    }
  }
}
puts "SRAM antenna cells: $count"

global_connect
detailed_placement -max_displacement {600 300}
check_placement -verbose

# global routing
# The router writes route_congestion.rpt only when overflow is left, one
# entry for each congested GCell. With -resistance_aware, layer assignment
# gives Metal4 and Metal5 to the nets of worst slack. The congested arbiter
# core detours the select nets from arb.kind_q to two to five times their
# Steiner length, and half of that on Metal2 and Metal3 cost the grant loop
# 0.5 to 0.6 ns of setup.
file delete $build/route_congestion.rpt
global_route -verbose -congestion_iterations 10 -allow_congestion -resistance_aware \
  -congestion_report_file $build/route_congestion.rpt
set overflow 0
if {[file exists $build/route_congestion.rpt]} {
  set report [open $build/route_congestion.rpt]
  foreach {- count} [regexp -all -inline {overflow:(\d+)} [read $report]] {
    incr overflow $count
  }
  close $report
}
puts "global route overflow: $overflow"

# timing on the global routes
estimate_parasitics -global_routing
report_clock_arrivals "global route"
report_slack "global route"

# Antennas are repaired on the detailed routes (detail_route.tcl). At this
# stage repair_antennas rerouted 8,209 nets for over 35 minutes on a
# congested placement without finishing (run 020).

# repair
# The margins cover the step from the global routes to the extracted wires.
# On run Y's database sign-off found 24 outputs over 300 fF (339 fF at
# worst) and 3 macro data pins over their slew limit where this stage had
# left none, and hold at the write buffer's byte masks fell from +0.045 ns
# on the global routes to -0.049 ns at fast.
# repair_design works on the slew and capacitance of the routed wires,
# repair_timing on setup, then hold at both corners. Detailed placement then
# legalizes the new cells, and only the nets that it touched are routed again.
# Setup repair sizes and swaps only: with buffering, every move reroutes
# globally and one pass over 2,000 endpoints had not finished its first
# iteration after 35 minutes.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement {600 300}
global_route -end_incremental -allow_congestion -resistance_aware
estimate_parasitics -global_routing
repair_timing -setup -sequence "sizeup,swap" -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.08
global_route -start_incremental
detailed_placement -max_displacement {600 300}
global_route -end_incremental -allow_congestion -resistance_aware

# gate for detailed routing
# Detailed routing starts only from routes without overflow, with setup
# within 5% of each clock's period at the slow corner and hold met at both
# corners. ROUTE_TRIAL=1 writes route.odb anyway, for a trial that is judged
# by hand. Otherwise the database goes to route_failed.odb and the stage
# stops, so that make does not go on to detailed routing.
set gate_failures {}
if {$overflow > 0} { lappend gate_failures "overflow $overflow" }
foreach {group period} {clk 7.30 dram_clk 7.52} {
  set setup [worst_slack $group slow max]
  if {$setup ne "" && $setup < -0.05 * $period} {
    lappend gate_failures [format "%s setup %.3f ns" $group $setup]
  }
  foreach corner {slow fast} {
    set hold [worst_slack $group $corner min]
    if {$hold ne "" && $hold < 0} {
      lappend gate_failures [format "%s hold %.3f ns at %s" $group $hold $corner]
    }
  }
}

# reports
global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_design_area
report_clock_arrivals "global route, after repair"
report_slack "global route, after repair"
report_hold_buffers "global route"
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas

write_guides $build/route.guide
set trial [expr {[info exists ::env(ROUTE_TRIAL)] && $::env(ROUTE_TRIAL)}]
if {[llength $gate_failures] && !$trial} {
  write_db $build/route_failed.odb
  error "not ready for detailed routing: [join $gate_failures {, }]"
}
if {[llength $gate_failures]} {
  puts "ROUTE_TRIAL: written despite [join $gate_failures {, }]"
}
write_db $build/route.odb

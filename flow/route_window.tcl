# Lichen-FSB detailed-routing trial on one window of a globally routed database
#
#   WINDOW_DB=build/u1/route.odb WINDOW="1050 1100 1350 1400" WINDOW_OUT=build/w1 \
#     WINDOW_ITER=1 openroad -threads 3 -no_init -exit flow/route_window.tcl
#
# Only the nets with every pin and port inside the window are kept, with
# their global routes, so the router's violations of one region can be read
# in minutes. Nets that cross the window edge are left out, so the counts
# are lower than the region's share of a full run. WINDOW_ADJUST (layer and
# value pairs) routes the window globally again, after WINDOW_PAD sites of
# padding on each side of every cell if given, on WINDOW_LAYERS.

source flow/session.tcl
set ::clock_tree_built 1
read_db $::env(WINDOW_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap value $::env(WINDOW) {expr {round($value * $dbu)}}] x0 y0 x1 y1
set out $::env(WINDOW_OUT)
file mkdir $out

proc inside {object} {
  set box [$object getBBox]
  expr {[$box xMin] >= $::x0 && [$box xMax] <= $::x1 && [$box yMin] >= $::y0 && [$box yMax] <= $::y1}
}

# window
# The router crashes on a port without a net, so the ports of dropped nets
# are removed with them.
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set keep 1
  foreach iterm [$net getITerms] {
    if {![inside [$iterm getInst]]} { set keep 0; break }
  }
  foreach bterm [$net getBTerms] {
    if {![inside $bterm]} { set keep 0 }
  }
  if {$keep} continue
  $net clearGuides
  foreach iterm [$net getITerms] { $iterm disconnect }
  foreach bterm [$net getBTerms] { odb::dbBTerm_destroy $bterm }
  incr dropped
}
set removed 0
foreach inst [$block getInsts] {
  if {[inside $inst]} continue
  odb::dbInst_destroy $inst
  incr removed
}
puts "window: $dropped nets dropped, $removed instances removed, [llength [$block getInsts]] left"

# placement and global routing again
set layers Metal2-Metal5
if {[info exists ::env(WINDOW_LAYERS)]} { set layers $::env(WINDOW_LAYERS) }
set_routing_layers -signal $layers -clock Metal4-Metal5
if {[info exists ::env(WINDOW_PAD)] && $::env(WINDOW_PAD) > 0} {
  set_placement_padding -global -left $::env(WINDOW_PAD) -right $::env(WINDOW_PAD)
  detailed_placement -max_displacement {100 50}
  check_placement
}
if {[info exists ::env(WINDOW_ADJUST)]} {
  foreach {layer value} $::env(WINDOW_ADJUST) {
    set_global_routing_layer_adjustment $layer $value
  }
  global_route -allow_congestion -congestion_iterations 10
}

# detailed routing
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(WINDOW_ITER) -verbose 1
puts "window violations: [drt::detailed_route_num_drvs]"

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
# extracted. This stage changes only masters, so every net keeps the
# extracted wire that it is timed on: each cell that drives a failing path
# is tried at the next larger drive of its cell, and each cell that loads
# such a path from the side at the next smaller one. A change stays only
# where it raises the total negative slack (or, with none left, the worst
# slack) without lowering the worst setup slack, and without taking the
# worst hold slack below zero or below what it was.

source flow/session.tcl
source flow/loads.tcl
set ::clock_tree_built 1

set from routed_loads_2
set to routed_setup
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
# The next drive of a cell up (step 1) or down (step -1), or ""
proc drive_step {master excluded step} {
  if {![regexp {^(.+)_(\d+)$} $master -> base drive]} { return "" }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^[string map {. \\.} $base]_(\\d+)\$" $name -> size] && $name ni $excluded
          && ($step > 0 ? $size > $drive : $size < $drive)} {
        lappend found [list $size $name]
      }
    }
  }
  if {![llength $found]} { return "" }
  set found [lsort -integer -index 0 $found]
  return [lindex $found [expr {$step > 0 ? 0 : "end"}] 1]
}
proc skipped {inst} {
  set name [$inst getName]
  return [expr {[[$inst getMaster] isBlock] || [string match clock_* $name] || [string match clkbuf* $name]}]
}
# worst setup slack, total negative setup slack and worst hold slack in ns
# (the sta commands give seconds)
proc timing_state {} {
  return [lmap value [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
    [sta::worst_slack_cmd min]] {expr {$value * 1e9}}]
}
proc better {before after} {
  lassign $before wns tns hold
  lassign $after new_wns new_tns new_hold
  if {$new_wns < $wns - 1e-4} { return 0 }
  if {$new_hold < 0 && $new_hold < $hold - 1e-4} { return 0 }
  if {$new_tns > $tns + 1e-4} { return 1 }
  return [expr {$new_tns >= $tns - 1e-4 && $new_wns > $wns + 1e-4}]
}

set before [record_nets]
set unchanged [cell_masters]
# The incremental global route follows every change from here on.
remove_fillers
global_route -start_incremental
set rejected {}
set resized 0
set smaller 0
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count $path_count \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {![llength $paths]} break
  # the cells that drive each path, worst path first, and the cells that
  # load a path's nets from the side
  set moves {}
  foreach path $paths {
    set on_path {}
    set nets {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      dict set on_path [get_full_name $pin] 1
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[skipped $inst]} continue
      dict set moves $inst 1
      lappend nets [get_nets -of_objects $pin]
    }
    foreach net $nets {
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        if {[dict exists $on_path [get_full_name $load]]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
        if {[skipped $inst] || [dict exists $moves $inst]} continue
        dict set side $inst 1
      }
    }
  }
  set side_moves {}
  if {[info exists side]} {
    foreach inst [dict keys $side] {
      if {![dict exists $moves $inst]} { lappend side_moves $inst }
    }
    unset side
  }
  set accepted 0
  set tried 0
  set old [timing_state]
  foreach {insts step} [list [dict keys $moves] 1 $side_moves -1] {
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      set other [drive_step $master $excluded $step]
      if {$other eq "" || [dict exists $rejected $inst $other]} continue
      incr tried
      $inst swapMaster [[ord::get_db] findMaster $other]
      set new [timing_state]
      if {[better $old $new]} {
        incr accepted
        set old $new
        if {$step < 0} { incr smaller }
      } else {
        $inst swapMaster [[ord::get_db] findMaster $master]
        dict set rejected $inst $other 1
      }
    }
  }
  incr resized $accepted
  lassign [timing_state] wns tns hold
  puts [format "round %d: %d paths under %.2f ns, %d cells tried, %d given another drive; WNS %.3f ns, TNS %.3f ns, hold %.3f ns" \
    $round [llength $paths] $margin $tried $accepted $wns $tns $hold]
  if {!$accepted} break
}
puts "setup ECO: $resized cells given another drive, $smaller of them a smaller one on a side load"
report_slack "routed, larger drives on the extracted wires"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}

if {[info exists ::env(SETUP_TRIAL)]} {
  puts "SETUP_TRIAL set: stopped before legalization and routing"
  exit 1
}

# placement and routing of the changed cells
legalize_changed $unchanged
set changed [changed_nets $before]
# The clock trunk nets (non-default rule) are routed again too, as in
# routed_loads.tcl.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && $net ni $changed} { lappend changed $net }
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "[llength $changed] nets to route again"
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

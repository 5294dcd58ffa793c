# Lichen-FSB kit-update ECO on the frozen routed database

source flow/session.tcl
set ::clock_tree_built 1

set eco build/eco
if {[info exists ::env(ECO_BUILD)]} { set eco $::env(ECO_BUILD) }
set kit build/eco/kit
if {[info exists ::env(ECO_KIT)]} { set kit $::env(ECO_KIT) }
file mkdir $eco

# banned cells
# Each line of the kit's list names a banned cell and its replacement, or -
# where the kit has no cell of the same function.
set replacement {}
set file [open $kit/banned_cells.txt]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} continue
  dict set replacement [lindex $line 0] [lindex $line 1]
}
close $file
set banned [dict keys $replacement]

proc check_banned {label} {
  set left {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::banned} { lappend left "[$inst getName] ($master)" }
  }
  if {[llength $left]} {
    error "$label: banned instances left: [llength $left], [join [lrange $left 0 9] {, }]"
  }
  puts "$label: no banned instance left"
}

# A finished database can be checked on its own with ECO_CHECK_DB=FILE.odb.
if {[info exists ::env(ECO_CHECK_DB)]} {
  read_db $::env(ECO_CHECK_DB)
  check_banned "banned cells"
  exit
}

# frozen database
# ECO_START names another stage of the build folder for a trial. Without
# detailed routes the trial times on placement parasitics and routes nothing.
set start final
if {[info exists ::env(ECO_START)]} { set start $::env(ECO_START) }
load_design $start
# The updated kit's layer RC at the sign-off corners (x1.12 slow, x0.88
# fast) with the LEF's via resistance, as route.tcl times the frozen design.
corner_layer_rc $kit/setRC.tcl $platform/lef/sg13g2_tech.lef
set_dont_use $banned
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
# The layer adjustments of route.tcl. Without them the ECO's 14,861 rerouted
# nets left 86,209 violations after the router's first round on run Y's
# database (this setting has not yet run in an ECO).
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "$start.odb: [expr {$routed ? "routed" : "not routed, so the routing steps are left out"}]"

# Instance masters by name, fill aside
proc masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

proc macro_places {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $found
}

set frozen [masters]
set macros [macro_places]
set frozen_banned {}
dict for {name master} $frozen {
  if {$master in $banned} { dict incr frozen_banned $master }
}
dict for {master count} $frozen_banned { puts "frozen database: $count $master" }

# Every other cell is LOCKED while the new and changed ones are legalized
# within 100 um and 10 rows, so that only their nets need routing again.
# Rows at the top edge are full over more than that window, so a cell that
# finds no room there lets the other cells move in a second pass, in the
# flow's window. That pass turns every cell to its row's orientation, which
# undoes the flow's mirroring, so a cell that kept its place is turned back.
proc legalize {unchanged} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $unchanged $name] || [dict get $unchanged $name] ne [[$inst getMaster] getName]} continue
    dict set places $inst [list [$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus LOCKED
  }
  set failed [catch {detailed_placement -max_displacement {100 40}}]
  dict for {inst place} $places { $inst setPlacementStatus PLACED }
  if {$failed} {
    puts "legalization with the other cells locked failed, so they may move too"
    detailed_placement -max_displacement {600 300}
  }
  set moved 0
  dict for {inst place} $places {
    lassign $place location orient
    if {[$inst getLocation] ne $location} {
      incr moved
    } elseif {[$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
    }
  }
  puts "legalization moved $moved cells besides the new and changed ones"
  check_placement -verbose
}

proc read_parasitics {} {
  if {!$::routed} {
    estimate_parasitics -placement
    return
  }
  # as read_extraction in session.tcl, with the updated kit's rules
  lef_via_resistance $::platform/lef/sg13g2_tech.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit/IHP_rcx_patterns.rules
  write_spef $::eco/eco.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    scale_spef $::eco/eco.spef $::eco/eco_$corner.spef $scale
    read_spef -corner $corner $::eco/eco_$corner.spef
  }
}

# routing of the changed nets
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The router stops after 14 rounds. On run Z's database it held 2
# violations from round 11 through round 21, its alternating rounds on
# stubborn and guide tiles taking 3.4 minutes each.
set route_args [list -output_drc $eco/eco_drc.rpt -output_maze $eco/eco_maze.log -verbose 1 \
  -droute_end_iter 14]

proc route_changes {before} {
  set changed [changed_nets $before]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "[llength $changed] nets routed again"
  global_route -end_incremental -resistance_aware
  filler_placement $::fillers
  detailed_route {*}$::route_args
  set round 0
  while {$round < 3 && [check_antennas]} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $::fillers
    detailed_route {*}$::route_args
    incr round
  }
  check_antennas -report_file $::eco/eco_antenna.rpt
  puts "router violations: [drt::detailed_route_num_drvs]"
}

# The macros are LOCKED, so legalization leaves them where they are. They
# are held to their frozen places here too, since the sign-off [frozen]
# table has no item for them alone.
proc check_macros {} {
  dict for {name place} [macro_places] {
    if {![dict exists $::macros $name] || [dict get $::macros $name] ne $place} {
      error "macro $name moved or added: $place"
    }
  }
  if {[dict size [macro_places]] != [dict size $::macros]} {
    error "macros removed: [dict size [macro_places]] of [dict size $::macros] left"
  }
}

# The database and its views are written before extraction, which drops
# the router's patches.
proc write_views {} {
  check_banned "eco"
  check_macros
  global_connect
  write_db $::eco/eco.odb
  write_def $::eco/eco.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::eco/eco.v
  write_verilog -include_pwr_gnd $::eco/eco_pg.v
}

# swaps
# The NAND4 inputs are ranked by setup slack before any edit, so that the
# timer is updated once.
set before [record_nets]
if {$routed} {
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ranked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $replacement $master] || [dict get $replacement $master] ne "-"} continue
  set inputs {}
  foreach pin {A B C D} {
    lappend inputs [list $pin [get_property [sta::find_pin "[$inst getName]/$pin"] slack_max]]
  }
  dict set ranked [$inst getName] [lmap input [lsort -real -index 1 $inputs] {lindex $input 0}]
}

set delay_cells {}
set split 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $replacement $master]} continue
  set new [dict get $replacement $master]
  if {$new ne "-"} {
    $inst swapMaster [[ord::get_db] findMaster $new]
    if {[string match sg13g2_dly* $new]} { lappend delay_cells [$inst getName] }
    continue
  }
  if {$master ne "sg13g2_nand4_1"} {
    error "$master is banned and the kit has no cell of its function"
  }

  # The kit has no NAND4 of drive 2, so the gate becomes a NAND3 with an AND2
  # in front. The two inputs with the most setup slack go through the AND2.
  set nets [lmap pin [dict get $ranked [$inst getName]] {[$inst findITerm $pin] getNet}]
  set output [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] { $iterm disconnect }
  odb::dbInst_destroy $inst

  set nand [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand3_1] eco_nand_$split]
  set and [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] eco_and_$split]
  set middle [odb::dbNet_create $block eco_net_$split]
  [$nand findITerm A] connect [lindex $nets 0]
  [$nand findITerm B] connect [lindex $nets 1]
  [$nand findITerm C] connect $middle
  [$nand findITerm Y] connect $output
  [$and findITerm A] connect [lindex $nets 2]
  [$and findITerm B] connect [lindex $nets 3]
  [$and findITerm X] connect $middle
  $nand setLocation $x $y
  $and setLocation [expr {$x + [[$nand getMaster] getWidth]}] $y
  foreach cell [list $nand $and] {
    $cell setOrient $orient
    $cell setPlacementStatus PLACED
  }
  incr split
}
puts "swapped: [llength $delay_cells] delay cells, $split NAND4 split"
check_banned "after the swaps"

legalize $frozen
if {$routed} {
  global_route -end_incremental -resistance_aware
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_slack "after the swaps"
report_check_types -max_slew -max_capacitance

# repair
# All repair runs on the global routes of the swapped design, and the nets
# that the swaps and the repair changed are routed in detail once, at the
# end. (Routing after the swaps and again after the repair took the
# router's full first rounds twice: on run Z's database the first of them
# had not finished its round 0 after 71 minutes.)
# Slew and capacitance first. The margins are larger than route.tcl's 10%:
# on run Z's database sign-off found 16 pins up to 14% over the capacitance
# limit and 5 up to 13 ps over the slew limit where that stage's 10% had
# left none.
# A delay cell that the longer replacement pushed past setup becomes a
# buffer, and hold repair then puts back only the delay that hold needs.
# Setup repair only sizes cells and swaps pins. With buffering it strung 28
# rebuffer cells in series on one path of the clock-tree database and lost
# 0.55 ns. The hold margin is route.tcl's, for the step from the estimate
# to the extracted wires.
set round_start [masters]
if {$routed} {
  # The repair times on placement estimates. On the global routes it
  # stopped twice on run Z's database: with EST-0104 (inconsistent
  # parasitics state, since the swaps removed cells after the estimate), and
  # after a new estimate with RSZ-0074 (a net's global route reached 4 of
  # its 5 pins after the incremental routing of the swaps). The global
  # routes read -0.898 ns after the swaps, where sign-off read -1.665 ns on
  # the frozen database before them; the placement estimate is reported
  # beside them.
  global_route -start_incremental
}
estimate_parasitics -placement
report_slack "after the swaps, placement estimate"
set late {}
foreach name $delay_cells {
  if {[get_property [sta::find_pin "$name/X"] slack_max] < 0} { lappend late $name }
}
foreach name $late {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
}
puts "delay cells made buffers for setup: [llength $late]"
repair_design -slew_margin 20 -cap_margin 25
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -sequence "sizeup,swap" -repair_tns 100 -skip_last_gasp
}
if {[sta::worst_slack_cmd min] < 0.08} {
  repair_timing -hold -hold_margin 0.08
}
legalize $round_start
if {$routed} {
  route_changes $before
} else {
  estimate_parasitics -placement
}
write_views
if {$routed} {
  read_parasitics
}
report_slack "after repair"

# constraints as timed
write_sdc $eco/eco.sdc

# pin order
# Each port with its edge, layer and place in microns, along each edge in order
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set edge [lindex [lsort -integer -index 1 [list \
        [list west [expr {$x - [$die xMin]}] $y] [list east [expr {[$die xMax] - $x}] $y] \
        [list south [expr {$y - [$die yMin]}] $x] [list north [expr {[$die yMax] - $y}] $x]]] 0]
      lappend pins [list [lindex $edge 0] [lindex $edge 2] [$bterm getName] [[$box getTechLayer] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}
set file [open $eco/eco_pins.txt w]
puts $file [format "%-6s %-24s %-10s %10s %10s" edge port layer x_um y_um]
foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
  lassign $pin edge - name layer x y
  puts $file [format "%-6s %-24s %-10s %10.3f %10.3f" $edge $name $layer $x $y]
}
close $file

# changed instances
set now [masters]
set changed {}
set added {}
set removed {}
dict for {name master} $frozen {
  if {![dict exists $now $name]} {
    dict incr removed $master
  } elseif {[dict get $now $name] ne $master} {
    dict incr changed "$master -> [dict get $now $name]"
  }
}
dict for {name master} $now {
  if {![dict exists $frozen $name]} { dict incr added $master }
}
proc total {counts} { return [tcl::mathop::+ 0 {*}[dict values $counts]] }
set count [dict size $frozen]
set all [expr {[total $changed] + [total $added] + [total $removed]}]

set lines [list "Kit-update ECO of $::build/$start.odb, $count instances without fill" ""]
lappend lines [format "%-16s %10s %8s" change instances share]
foreach {label counts} [list "changed master" $changed new $added removed $removed] {
  lappend lines [format "%-16s %10d %7.2f%%" $label [total $counts] [expr {100.0 * [total $counts] / $count}]]
}
lappend lines [format "%-16s %10d %7.2f%%" total $all [expr {100.0 * $all / $count}]]
foreach {label counts} [list "banned in the frozen database" $frozen_banned "changed master" $changed \
                          new $added removed $removed] {
  lappend lines "" $label
  foreach key [lsort [dict keys $counts]] {
    lappend lines [format "  %-48s %8d" $key [dict get $counts $key]]
  }
}
set file [open $eco/eco_changes.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# reports
report_design_area
report_clock_arrivals "eco"
report_slack "eco"
report_hold_buffers "eco"
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

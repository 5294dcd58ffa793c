# Holds a placed database to its floorplan and scan targets.
# openroad -exit scripts/check_floorplan.tcl (CHECK_DB and CHECK_FLOORPLAN_DB override the inputs)

source flow/session.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc check {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [microns [expr {$core_x1 - $core_x0}]]
set core_height [microns [expr {$core_y1 - $core_y0}]]
set core_area [expr {$core_width * $core_height}]

# outline and starting utilization
# Counted on the floorplan database, the netlist as it enters placement:
# scan flip-flops, clock gates and tie cells in, the six macros in, over the
# core.
set floorplan_path [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/floorplan.odb"}]
if {![file exists $floorplan_path]} {
  puts "FAIL floorplan database $floorplan_path not found"
  exit 1
}
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_path
set start_area 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} continue
  set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start [expr {100.0 * $start_area / $core_area}]
check [expr {abs($start - 54.0) <= 1.0}] [format "starting utilization %.1f%% (54%% +/- 1) from %s" $start $floorplan_path]
check [expr {abs($core_width / $core_height - 1.2) <= 0.02}] \
  [format "core %.1f x %.1f um, aspect %.3f (1.2)" $core_width $core_height [expr {$core_width / $core_height}]]

set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
puts [format "placed utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cells + $macros) / $core_area}] $cells $macros $core_area]

# keep-out
set keepout [list [expr {round($die_x0 + 0.75 * ($die_x1 - $die_x0))}] $die_y0 \
  $die_x1 [expr {round($die_y0 + 0.20 * ($die_y1 - $die_y0))}]]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} { lappend hard [box_list [$blockage getBBox]] }
}
check [expr {$keepout in $hard}] "hard placement blockage on the southeast keep-out $keepout"

set blocked {}
foreach obstruction [$block getObstructions] {
  if {[box_list [$obstruction getBBox]] eq $keepout} { lappend blocked [[[$obstruction getBBox] getTechLayer] getName] }
}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4} {
  check [expr {$layer in $blocked}] "routing blockage on $layer over the keep-out"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_list [$inst getBBox]] $keepout]} { lappend intruders [$inst getName] }
}
check [expr {[llength $intruders] == 0}] "no instance in the keep-out ([llength $intruders] found [lrange $intruders 0 4])"

set rows 0
foreach row [$block getRows] {
  if {[overlaps [box_list [$row getBBox]] $keepout]} { incr rows }
}
check [expr {$rows == 0}] "no row in the keep-out ($rows found)"

set low_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [lmap layer [list [$via getBottomLayer] [$via getTopLayer]] {$layer getName}]
      } else {
        set layers [[$box getTechLayer] getName]
      }
      foreach layer $layers {
        if {$layer in $low_layers && [overlaps [box_list $box] $keepout]} { incr shapes }
      }
    }
  }
}
check [expr {$shapes == 0}] "no Metal1 to Metal4 supply shape in the keep-out ($shapes found)"

# macros
# Each macro stands against a core edge with its pins facing the core: the
# edge behind it is flush with the core, and its pin edge is the opposite
# one (south in R0, north in MX, east in R90, west in MXR90).
set expected {
  rb0 RM_IHPSG13_2P_256x32_c2_bm_bist MX    south
  rb1 RM_IHPSG13_2P_256x32_c2_bm_bist MX    south
  wb0 RM_IHPSG13_2P_256x32_c2_bm_bist R0    north
  wb1 RM_IHPSG13_2P_256x32_c2_bm_bist R0    north
  sb  RM_IHPSG13_1P_256x64_c2_bm_bist R90   west
  wb2 RM_IHPSG13_2P_256x16_c2_bm_bist MXR90 east
}
foreach {role master orient back} $expected {
  set inst [find_macro $master $role]
  set macro_box($role) [box_list [$inst getBBox]]
  lassign $macro_box($role) x0 y0 x1 y1
  check [expr {[$inst getOrient] eq $orient}] "$role orientation [$inst getOrient] ($orient)"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$role fixed ([$inst getPlacementStatus])"
  check [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] "$role inside the core"
  switch $back {
    south { set gap [expr {$y0 - $core_y0}] }
    north { set gap [expr {$core_y1 - $y1}] }
    west { set gap [expr {$x0 - $core_x0}] }
    east { set gap [expr {$core_x1 - $x1}] }
  }
  check [expr {$gap <= $dbu}] [format "%s against the %s core edge (%.2f um)" $role $back [microns $gap]]

  # the strip of 100 um in front of the pin edge, where its wires leave
  set depth [expr {100 * $dbu}]
  switch $back {
    south { set facing [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
    north { set facing [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    west { set facing [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
    east { set facing [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
  }
  check [expr {![overlaps $facing $keepout]}] "$role pin edge does not face the keep-out"
}

# The gaps that the DFI and ACE-Lite pins use, sized in doc/floorplan.rst
lassign $macro_box(rb0) - - rb0_x1 -
lassign $macro_box(rb1) rb1_x0 - rb1_x1 -
lassign $macro_box(wb0) - - wb0_x1 -
lassign $macro_box(wb1) wb1_x0 - - -
check [expr {[microns [expr {$rb1_x0 - $rb0_x1}]] >= 100}] \
  [format "DFI gap between rb0 and rb1 %.1f um (at least 100)" [microns [expr {$rb1_x0 - $rb0_x1}]]]
check [expr {[microns [expr {$wb1_x0 - $wb0_x1}]] >= 250}] \
  [format "ACE-Lite gap between wb0 and wb1 %.1f um (at least 250)" [microns [expr {$wb1_x0 - $wb0_x1}]]]
check [expr {$rb1_x1 <= [lindex $keepout 0]}] "rb1 west of the keep-out"

# Any opening between two macros, a macro and the keep-out, or a macro and
# the core edge is at least 40 um wide, or no wider than the 5 um halo,
# which is flush.
set obstacles [concat [lmap role [array names macro_box] {set macro_box($role)}] [list $keepout]]
set narrow {}
foreach a $obstacles {
  lassign $a ax0 ay0 ax1 ay1
  foreach b [concat $obstacles [list \
      [list $core_x0 [expr {$core_y0 - 1}] $core_x1 $core_y0] [list $core_x0 $core_y1 $core_x1 [expr {$core_y1 + 1}]] \
      [list [expr {$core_x0 - 1}] $core_y0 $core_x0 $core_y1] [list $core_x1 $core_y0 [expr {$core_x1 + 1}] $core_y1]]] {
    if {$a eq $b} continue
    lassign $b bx0 by0 bx1 by1
    set gap -1
    if {$ax0 < $bx1 && $bx0 < $ax1} { set gap [expr {max($by0 - $ay1, $ay0 - $by1)}] }
    if {$ay0 < $by1 && $by0 < $ay1} { set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}] }
    if {[microns $gap] > 5.5 && [microns $gap] < 40} { lappend narrow [format "%.1f" [microns $gap]] }
  }
}
check [expr {[llength $narrow] == 0}] "no channel under 40 um ([lsort -unique $narrow])"

# pins
proc edge_of {box} {
  global die_x0 die_y0 die_x1 die_y1
  lassign $box x0 y0 x1 y1
  if {$x0 == $die_x0} { return west }
  if {$x1 == $die_x1} { return east }
  if {$y1 == $die_y1} { return north }
  if {$y0 == $die_y0} { return south }
  return inside
}

set rules {
  {c0_* c1_*} west {Metal3 Metal5}
  {c2_* c3_*} east {Metal3 Metal5}
  {io_*} north {Metal2 Metal3 Metal4 Metal5}
  {clk rst_n scan_en test_mode scan_in* scan_out*} north {Metal2 Metal3 Metal4 Metal5}
  {dfi_* dram_clk dram_rst_n} south {Metal2 Metal3 Metal4 Metal5}
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} { lappend misplaced "$name on [[$box getTechLayer] getName]" }
      }
    }
    continue
  }
  set rule {}
  foreach {patterns side layers} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set rule [list $side $layers] }
    }
  }
  if {$rule eq {}} {
    lappend misplaced "$name has no side"
    continue
  }
  lassign $rule side layers
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] == 0} {
    lappend unplaced $name
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set where [edge_of [box_list $box]]
    if {$where ne $side || $layer ni $layers} { lappend misplaced "$name $where $layer" }
    if {$side eq "south" && [$box xMax] > [lindex $keepout 0]} { lappend misplaced "$name beside the keep-out" }
  }
}
check [expr {[llength $unplaced] == 0}] "every signal pin placed ([llength $unplaced] not: [lrange $unplaced 0 4])"
check [expr {[llength $misplaced] == 0}] "pins on their edges and layers ([llength $misplaced] not: [lrange $misplaced 0 4])"

# routing layers
set top_signal [$tech findLayer Metal5]
set too_high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} { lappend too_high "[$net getName] TopMetal2" }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} { lappend too_high [$net getName] }
  }
}
check [expr {[llength $too_high] == 0}] "signals on Metal1 to Metal5 and nothing on TopMetal2 ([lrange [lsort -unique $too_high] 0 4])"

# The stages' own routing layer settings
set settings {}
foreach script [glob flow/*.tcl] {
  set channel [open $script]
  foreach {- bottom top} [regexp -all -inline {set_routing_layers -signal (\w+)-(\w+)} [read $channel]] {
    lappend settings "$bottom-$top"
  }
  close $channel
}
check [expr {[llength $settings] > 0 && [lsort -unique $settings] eq "Metal2-Metal5"}] \
  "the flow routes signals on Metal2 to Metal5 ([lsort -unique $settings])"

# scan flip-flops
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master] || [string match sg13g2_dfrbpq* $master]} { lappend plain [$inst getName] }
}
check [expr {[llength $plain] == 0}] "every flip-flop is a scan flip-flop ([llength $plain] not)"

# scan chains
# Chains 0 to 5 on clk and 6 and 7 on dram_clk, each from its scan_in to its
# scan_out, together holding every scan flip-flop once. Repair may have put
# buffers and delay cells into a chain, so the walk passes through them.
proc chain_step {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return [list none NULL]
}

set stitched 0
foreach number {0 1 2 3 4 5 6 7} {
  set clock [expr {$number < 6 ? "clk" : "dram_clk"}]
  set net [[$block findBTerm "scan_in\[$number\]"] getNet]
  set length 0
  set clocks {}
  set last NULL
  set port NULL
  while {$length <= 20000} {
    lassign [chain_step $net] kind object
    if {$kind ne "flop"} {
      if {$kind eq "port"} { set port $object }
      break
    }
    incr length
    lappend clocks [clock_source [$object findITerm CLK]]
    set last $object
    set net [[$object findITerm Q] getNet]
  }
  set ends [expr {$port ne "NULL" && [$port getName] eq "scan_out\[$number\]"}]
  check [expr {$length > 0 && $ends}] "scan chain $number runs from scan_in to scan_out ($length flip-flops)"
  check [expr {[lsort -unique $clocks] eq $clock}] "scan chain $number on $clock alone"
  check [expr {$last ne "NULL" && [may_end $last]}] "scan chain $number does not end on a synchronizer's first stage"
  incr stitched $length
}
set scan 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan }
}
check [expr {$stitched == $scan}] "chains hold all $scan scan flip-flops ($stitched)"

puts "$failures failed"
if {$failures} { exit 1 }

# Holds a placed database to its floorplan and scan targets.
# openroad -exit scripts/check_floorplan.tcl (CHECK_DB and CHECK_NETLIST override the inputs)

source flow/session.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build/synth.v"}]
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
# The synthesized netlist less its buffers, which the floorplan removes,
# plus the macros over the core. The floorplan sizes the core to 54% of its
# own count, which also holds the extra tie cells, so this one reads about
# 0.3 point lower. A miss of more than one point means the database was not
# built from this netlist.
set channel [open $netlist]
set text [read $channel]
close $channel
set start_area 0.0
foreach {- name} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(} $text] {
  if {[string match sg13g2_buf_* $name]} continue
  set master [[ord::get_db] findMaster $name]
  set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set start [expr {100.0 * $start_area / $core_area}]
check [expr {abs($start - 54.0) <= 1.0}] [format "starting utilization %.1f%% (54%% +/- 1)" $start]
check [expr {abs($core_width / $core_height - 1.2) <= 0.02}] \
  [format "core %.1f x %.1f um, aspect %.3f (1.2)" $core_width $core_height [expr {$core_width / $core_height}]]
check [expr {$core_width >= 1540}] [format "core width %.1f um (at least 1,540)" $core_width]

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
set expected {
  sb  RM_IHPSG13_1P_256x64_c2_bm_bist R0
  wb0 RM_IHPSG13_2P_256x32_c2_bm_bist R0
  wb1 RM_IHPSG13_2P_256x32_c2_bm_bist R0
  rb0 RM_IHPSG13_2P_256x32_c2_bm_bist MX
  rb1 RM_IHPSG13_2P_256x32_c2_bm_bist MX
  wb2 RM_IHPSG13_2P_256x16_c2_bm_bist MX
}
foreach {role master orient} $expected {
  set inst [find_macro $master $role]
  set macro_box($role) [box_list [$inst getBBox]]
  check [expr {[$inst getOrient] eq $orient}] "$role orientation [$inst getOrient] ($orient)"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$role fixed ([$inst getPlacementStatus])"
  lassign $macro_box($role) x0 y0 x1 y1
  check [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] "$role inside the core"

}

# The pins lie along the bottom edge in R0 and along the top edge in MX. They
# face whatever lies between that edge and the next macro or the die edge.
foreach {role master orient} $expected {
  lassign $macro_box($role) x0 y0 x1 y1
  if {$orient eq "R0"} {
    set limit $die_y0
    foreach other [array names macro_box] {
      lassign $macro_box($other) ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $x0 < $ox1 && $oy1 <= $y0} { set limit [expr {max($limit, $oy1)}] }
    }
    set facing [list $x0 $limit $x1 $y0]
  } else {
    set limit $die_y1
    foreach other [array names macro_box] {
      lassign $macro_box($other) ox0 oy0 ox1 oy1
      if {$ox0 < $x1 && $x0 < $ox1 && $oy0 >= $y1} { set limit [expr {min($limit, $oy0)}] }
    }
    set facing [list $x0 $y1 $x1 $limit]
  }
  check [expr {![overlaps $facing $keepout]}] "$role pin edge does not face the keep-out"
}

lassign $macro_box(sb) - - - sb_top
check [expr {$core_y1 - $sb_top <= $dbu}] "sb on the north edge"
lassign $macro_box(wb0) wb0_x0 wb_y0 wb0_x1 wb_y1
lassign $macro_box(wb1) wb1_x0 wb1_y0 wb1_x1 -
lassign $macro_box(rb0) rb0_x0 rb_y0 rb0_x1 rb_y1
lassign $macro_box(rb1) rb1_x0 rb1_y0 rb1_x1 -
lassign $macro_box(wb2) - - - wb2_y1
check [expr {$wb_y0 == $wb1_y0 && $rb_y0 == $rb1_y0}] "wb0, wb1 and rb0, rb1 each in one row"
check [expr {$rb_y0 >= [lindex $keepout 3]}] "rb row above the keep-out"
check [expr {$wb2_y1 <= $rb_y0}] "wb2 south of the rb row"
check [expr {[microns [expr {$wb_y0 - $rb_y1}]] >= 100}] \
  [format "wb-rb channel %.1f um (at least 100)" [microns [expr {$wb_y0 - $rb_y1}]]]
check [expr {[microns [expr {$wb1_x0 - $wb0_x1}]] >= 130}] \
  [format "wb row gap %.1f um (at least 130)" [microns [expr {$wb1_x0 - $wb0_x1}]]]
check [expr {[microns [expr {$rb1_x0 - $rb0_x1}]] >= 130}] \
  [format "rb row gap %.1f um (at least 130)" [microns [expr {$rb1_x0 - $rb0_x1}]]]

# Any opening between two macros, a macro and the keep-out, or a macro and
# the core edge is at least 40 um wide, or under 1 um, which is flush.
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
    if {$gap > $dbu && [microns $gap] < 40} { lappend narrow [format "%.1f" [microns $gap]] }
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

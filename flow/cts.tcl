# Lichen-FSB clock trees and timing repair with propagated clocks

source flow/session.tcl
load_design place
corner_layer_rc $platform/setRC.tcl $platform/lef/sg13g2_tech.lef

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Flip-flops go to regions of at most this many sinks and this span, which
# TritonCTS serves with one root buffer and at most eight leaf buffers.
set region_sinks 48
set region_span 200

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Splits items {x y ...} into the given number of groups of equal size, each
# cut across the longer side of its spread
proc split_even {items parts} {
  if {$parts <= 1} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set left [expr {$parts / 2}]
  set cut [expr {round([llength $items] * double($left) / $parts)}]
  return [concat [split_even [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [split_even [lrange $sorted $cut end] [expr {$parts - $left}]]]
}

# Halves items until each group holds at most count of them within span
proc split_regions {items count span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && max($width, $height) <= $span} { return [list $items] }
  if {[llength $items] < 2} { return [list $items] }
  lassign [split_even $items 2] first second
  return [concat [split_regions $first $count $span] [split_regions $second $count $span]]
}

# Buffer levels below a net
proc depth_below {net} {
  set depth 0
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} continue
    set depth [expr {max($depth, 1 + [depth_below [[$inst findITerm X] getNet]])}]
  }
  return $depth
}

proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list $x $y]
}

# Puts a level of buffers under every net of a subtree that drives more than
# eight loads, so that the subtree keeps one depth for all its sinks.
set split_count 0
proc limit_fanout {net name} {
  while {[llength [loads $net]] > 8} {
    set items [lmap iterm [loads $net] {list {*}[iterm_xy $iterm] $iterm}]
    set groups [split_even $items [expr {int(ceil([llength $items] / 8.0))}]]
    foreach group $groups {
      set buffer [new_buffer sg13g2_buf_8 ${name}_$::split_count {*}[centroid $group]]
      foreach item $group {
        [lindex $item 2] disconnect
        [lindex $item 2] connect [[$buffer findITerm X] getNet]
      }
      [$buffer findITerm A] connect $net
      incr ::split_count
    }
  }
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} { limit_fanout [[$inst findITerm X] getNet] $name }
  }
}

set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [sta::sta_to_db_pin $pin] 1
}

# sinks and regions
# The SRAM clock pins and the clock gates leave the port nets for now. Each
# region of flip-flops gets a net of its own with a stand-in driver, so that
# TritonCTS builds its leaves and nothing above them.
set region_drivers {}
set gates {}
set macro_pins {}
set gated_nets {}
foreach clock {clk dram_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set flops {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [list $iterm $clock]
      $iterm disconnect
    } elseif {[dict exists $registers $iterm]} {
      lappend flops [list {*}[iterm_xy $iterm] $iterm]
    } else {
      lappend gates [list $iterm $clock]
    }
  }
  set index 0
  foreach region [split_regions $flops $region_sinks [expr {$region_span * $dbu}]] {
    set driver [new_buffer sg13g2_buf_1 clock_${clock}_region_$index {*}[centroid $region]]
    foreach item $region {
      [lindex $item 2] disconnect
      [lindex $item 2] connect [[$driver findITerm X] getNet]
    }
    [$driver findITerm A] connect $port_net
    lappend region_drivers [list $driver $clock]
    incr index
  }
  puts "$clock: [llength $flops] flip-flops in $index regions"
}
foreach entry $gates {
  lappend gated_nets [[[[lindex $entry 0] getInst] findITerm GCLK] getNet]
}

# leaves
set names {}
foreach entry $region_drivers {
  lappend names [[[[lindex $entry 0] findITerm X] getNet] getName]
}
foreach net $gated_nets {
  lappend names [$net getName]
}
sta::network_changed
constrain_design
estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $names] -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -apply_ndr none

# TritonCTS gives every buffer of such a small tree the root buffer's
# master. The leaf buffers drive eight flip-flops at most and go down to
# sg13g2_buf_4, which takes 60% of the area of an sg13g2_buf_8.
proc size_leaves {net master} {
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} continue
    set output [[$inst findITerm X] getNet]
    if {[depth_below $output] == 0} {
      $inst swapMaster $master
    } else {
      size_leaves $output $master
    }
  }
}
foreach name $names {
  size_leaves [$block findNet $name] [[ord::get_db] findMaster sg13g2_buf_4]
}

# subtree roots
# CTS put a root buffer under each stand-in driver, which goes again.
set subtree_roots {}
foreach entry $region_drivers {
  lassign $entry driver clock
  set net [[$driver findITerm X] getNet]
  limit_fanout $net clock_${clock}_split
  set root [lindex [loads $net] 0]
  if {[llength [loads $net]] == 1 && [is_buffer [$root getInst]]} {
    $root disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [[[$root getInst] findITerm X] getNet]
  } else {
    # a region too small for a root buffer of its own keeps its driver
    $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
    [$driver findITerm A] disconnect
  }
  lappend subtree_roots [list $net $clock]
}

# SRAM clock pins
# Each pin gets a leaf buffer of its own beside it, on the root net of the
# nearest ungated subtree. The pin then sees the same cells as the
# flip-flops that feed and capture it. A root net that has no room left
# gets a level more, and its subtree joins the trunk one level higher.
set count 0
foreach entry $macro_pins {
  lassign $entry iterm clock
  lassign [iterm_xy $iterm] x y
  set best NULL
  set best_distance Inf
  foreach root $subtree_roots {
    lassign $root net source
    if {$source ne $clock || [depth_below $net] != 1} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] root_x root_y
    set distance [expr {abs($root_x - $x) + abs($root_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set buffer [new_buffer sg13g2_buf_4 clock_${clock}_sram_$count $x $y]
  place_beside_pin $buffer $iterm 3.78
  $iterm connect [[$buffer findITerm X] getNet]
  [$buffer findITerm A] connect $best
  limit_fanout $best clock_${clock}_split
  puts [format "%s/%s: leaf buffer on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
  incr count
}

# Each subtree enters the trunk by the input of its root buffer, or by the
# clock pin of its gate. Its height counts the cells from there down to the
# sinks.
set items {}
foreach entry $subtree_roots {
  lassign $entry net clock
  set root [[[$net getFirstOutput] getInst] findITerm A]
  dict lappend items $clock [list {*}[iterm_xy $root] $root [expr {1 + [depth_below $net]}]]
}
foreach entry $gates net $gated_nets {
  lassign $entry iterm clock
  limit_fanout $net clock_${clock}_split
  $iterm disconnect
  dict lappend items $clock [list {*}[iterm_xy $iterm] $iterm [expr {1 + [depth_below $net]}]]
}

# trunk
# Built upward from the subtrees. Each level joins the items of one height
# in groups of at most eight, split evenly, under a buffer at the centre of
# each group, so every sink sees the same number of cells from the clock pin.
# A subtree that came out deeper joins nearer the root.
set trunk_nets {}
foreach clock {clk dram_clk} {
  set pending [dict get $items $clock]

  # A subtree lower than most gets single buffers in front of it, beside
  # it, so that it joins the trunk with the others.
  set heights {}
  foreach item $pending { dict incr heights [lindex $item 3] }
  set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $heights] 0]
  set padded {}
  set count 0
  foreach item $pending {
    lassign $item x y iterm height
    while {$height < $common} {
      set buffer [new_buffer sg13g2_buf_4 clock_${clock}_pad_$count $x $y]
      $iterm connect [[$buffer findITerm X] getNet]
      set iterm [$buffer findITerm A]
      incr height
      incr count
    }
    lappend padded [list $x $y $iterm $height]
  }
  set pending $padded
  puts "$clock subtrees by height: $heights, $count padding buffers"
  set level $common
  while {true} {
    set now [lsearch -all -inline -integer -index 3 $pending $level]
    set later [lsearch -all -inline -integer -not -index 3 $pending $level]
    if {![llength $later] && [llength $now] <= 8} break
    set next $later
    set count 0
    if {[llength $now]} {
      foreach group [split_even $now [expr {int(ceil([llength $now] / 8.0))}]] {
        set buffer [new_buffer sg13g2_buf_16 clock_${clock}_trunk_${level}_$count {*}[centroid $group]]
        set net [[$buffer findITerm X] getNet]
        foreach item $group { [lindex $item 2] connect $net }
        lappend trunk_nets $net
        lappend next [list {*}[iterm_xy [$buffer findITerm A]] [$buffer findITerm A] [expr {$level + 1}]]
        incr count
      }
    }
    puts "$clock trunk level $level: $count buffers over [llength $now] items"
    set pending $next
    incr level
  }

  # The centre buffer drives the top of the trunk from the middle of its
  # sinks, and the root buffer sits at the clock pin.
  set centre [new_buffer sg13g2_buf_16 clock_${clock}_centre {*}[centroid $pending]]
  foreach item $pending { [lindex $item 2] connect [[$centre findITerm X] getNet] }
  lappend trunk_nets [[$centre findITerm X] getNet]
  set port [$block findBTerm $clock]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set root [new_buffer sg13g2_buf_16 clock_${clock}_root $x $y]
  [$centre findITerm A] connect [[$root findITerm X] getNet]
  lappend trunk_nets [[$root findITerm X] getNet]
  set port_net [$port getNet]
  if {[llength [$port_net getITerms]]} { error "$clock still drives [llength [$port_net getITerms]] pins" }
  [$root findITerm A] connect $port_net
  puts [format "%s: root at (%.0f, %.0f) um, centre at (%.0f, %.0f) um, %d levels" $clock \
    [expr {$x / $dbu}] [expr {$y / $dbu}] {*}[lmap value [$centre getLocation] {expr {$value / $dbu}}] $level]
}

# non-default rule
# The trunk nets are long and few, so they take twice the width and spacing
# on Metal4 and Metal5, where clock_route.tcl keeps them.
create_ndr -name clock_trunk -width {Metal4:Metal5 0.40} -spacing {Metal4:Metal5 0.42}
set rule [$block findNonDefaultRule clock_trunk]
foreach net $trunk_nets { $net setNonDefaultRule $rule }

# Parts of the core are packed to the last site, so new cells may have to
# travel further than the placer's default window to find room.
global_connect
detailed_placement -max_displacement {600 300}

# propagated clocks
# The port budgets count from the registers' mean clock arrival once the tree
# exists, so the constraints are read again. common.sdc sets a load on every
# port, VDD and VSS too, and OpenSTA crashes on a supply port once its timing
# graph exists (SIGSEGV in delaysInvalidFromFanin). network_changed drops the
# graph first, and with it the case analysis and the parasitics, so all of
# constrain_design and the estimate follow.
sta::network_changed
set ::clock_tree_built 1
constrain_design
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_arrivals "before repair"
report_slack "before repair"

# timing repair
# The hold margin covers the step from estimated wires to extracted ones.
repair_timing -setup -repair_tns 100 -skip_last_gasp
remove_delay_chains
repair_timing -hold -hold_margin 0.03

# detailed placement
# Legalizing the repair moves cells in the packed regions far enough to break
# paths that had met, so a sizing pass follows and the cells that it changes
# are legalized again.
global_connect
detailed_placement -max_displacement {600 300}
estimate_parasitics -placement
report_slack "after legalization"
repair_timing -setup -sequence "sizeup,swap" -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.03
detailed_placement -max_displacement {600 300}
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_clock_arrivals "after repair"
report_slack "after repair"
report_hold_buffers "after repair"
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/cts.odb

# Lichen-FSB clock trees and timing repair with propagated clocks

source flow/session.tcl
load_design place

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# SRAM clock pins
# Left on their clock nets, the macros would get a tree of their own with its
# own insertion delay, apart from the registers that feed and capture them.
# Their clock pins are taken off here and hung on the register tree below.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# clock trees
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks and the trunks get a buffer every 200 um. sg13g2_buf_4 drives
# a leaf of 8 flip-flops within 60 um, and takes 60% of the area of a buf_8
# in rows that are already full. The tree gets no non-default rule, because
# repair_timing after it can stop with ODB-0445.
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none

# The clock port that a net reaches through buffers alone, or "" behind a
# clock gate
proc buffered_from {net} {
  while {true} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
}

# leaf nets of the free trees
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} continue
  set root [buffered_from $net]
  if {$root eq ""} continue
  lappend leaves [list $net $root {*}[$buffer getLocation]]
}

# Each SRAM clock pin joins the nearest ungated leaf of its clock that still
# has room under the fanout limit. The capture flip-flops stand beside the
# macro pins, so the pin shares their leaf or one next to it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach entry $macro_pins {
  lassign $entry iterm clock
  lassign [$iterm getAvgXY] - x y
  set best NULL
  set best_distance Inf
  foreach leaf $leaves {
    lassign $leaf net root leaf_x leaf_y
    if {$root ne $clock || [llength [$net getITerms]] > 8} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "no leaf of $clock has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  $iterm connect $best
  puts [format "%s/%s on %s, driver %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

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

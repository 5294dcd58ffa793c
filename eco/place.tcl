# Lichen-FSB kit-update ECO, stage 1: swaps, repair, legalization and global
# routes of the changed nets on the frozen routed database (eco_placed.odb)

source eco/common.tcl

load_eco $::build/final.odb
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} { error "final.odb holds no detailed routes" }

set frozen [cell_masters]
set frozen_places [places]
set macros [macro_places]
set frozen_banned {}
dict for {name master} $frozen {
  if {$master in $banned} { dict incr frozen_banned $master }
}
dict for {master count} $frozen_banned { puts "frozen database: $count $master" }
save_frozen

# swaps
# The NAND4 inputs are ranked by setup slack before any edit, so that the
# timer is updated once.
set before [record_nets]
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
set ranked {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $replacement $master] || [dict get $replacement $master] ne "-"} continue
  dict set ranked [$inst getName] [input_order $inst]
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
  # in front (split_nand4 in flow/setup_moves.tcl).
  split_nand4 $inst [dict get $ranked [$inst getName]] eco $split
  incr split
}
puts "swapped: [llength $delay_cells] delay cells, $split NAND4 split"
check_banned "after the swaps"

legalize_changed $frozen
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing
report_slack "after the swaps"
report_check_types -max_slew -max_capacitance

# repair
# The nets that the swaps and the repair changed are routed in detail
# once, in eco/route.tcl. (Routing after the swaps and again after the repair took the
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
set round_start [cell_masters]
# The repair times on placement estimates. On the global routes it stopped
# twice on run Z's database: with EST-0104 (inconsistent parasitics state,
# since the swaps removed cells after the estimate), and after a new
# estimate with RSZ-0074 (a net's global route reached 4 of its 5 pins
# after the incremental routing of the swaps). The global routes read
# -0.898 ns after the swaps, where sign-off read -1.665 ns on the frozen
# database before them; the placement estimate is reported beside them.
global_route -start_incremental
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

# leaf clock buffers
# repair_design leaves clock nets alone; a leaf buffer whose sinks see more
# than 0.22 ns at slow on this estimate goes to drive 8 (setup_moves.tcl).
# The estimate reads those nets higher than their extraction.
size_leaf_clock_buffers 0.22
estimate_parasitics -placement

# heavily loaded drivers on the frozen wires
# The placement estimate reads the frozen design's long nets low, so the
# repair below leaves them alone. eco/loads.tcl lists the nets whose
# extracted wires put their drivers within 5% of the capacitance or slew
# limit at slow, or over 0.5 ns of output slew on a path that misses setup.
# Each driver gets the next drive of its cell, or a drive-4 buffer behind it
# where the kit has no larger one. The platform's unused cells stay out.
strengthen_drivers $eco/eco_loads.txt [concat $::banned [platform_unused]]
estimate_parasitics -placement

# The repair buffers without sg13g2_buf_1. On the placement estimate it put
# buf_1 fanout buffers on wires that the extraction read much longer: record
# 043's sign-off found its worst setup path through fanout42260 (1.49 ns on
# 0.28 pF), 5 recovery misses through two others, and 4 of them over the
# capacitance limit (fanout42331 352.9 fF against 300 fF).
set_dont_use [concat $::banned sg13g2_buf_1]
repair_design -slew_margin 20 -cap_margin 25
unset_dont_use sg13g2_buf_1
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -sequence "sizeup,swap" -repair_tns 100 -skip_last_gasp
}
if {[sta::worst_slack_cmd min] < 0.08} {
  repair_timing -hold -hold_margin 0.08
}
report_slack "after repair, placement estimate"
legalize_changed $round_start

# global routes of the changed nets
# Their detailed wires go, and eco/route.tcl routes them again in detail.
# The global routes are kept in the database for it.
# The clock trunk nets (non-default rule clock_trunk) are routed again as
# well, though the ECO changes none of their pins (drop_changed_wires in
# flow/loads.tcl). Kept with their frozen wires, 31 of them lost wire in
# eco/route.tcl's router (clock_clk_root_net 1,006 um to 657 um) with no
# violation and no error there; the router of the next session found them
# cut off from their buffer inputs (DRT-0206). Routed again, they come back
# at their frozen lengths, but sign-off still finds 43 of them open in two
# or three pieces (record 032), so this does not fix the router's fault on
# them.
set changed [drop_changed_wires $before]
write_rerouted $eco/eco_rerouted_place.txt $changed
global_route -end_incremental -resistance_aware
check_banned "placed"
check_macros
write_db $eco/eco_placed.odb

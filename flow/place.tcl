# Lichen-FSB electrical repair, timing repair and detailed placement

source flow/session.tcl
load_design global_place

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# reset and scan enable trees
# Repair met the fanout limit on these nets by chains of up to 14
# sg13g2_buf_1, which missed reset recovery by 1.95 ns. The trees built in
# global placement are built again from the final placement.
unset_dont_touch [get_nets fanout_tree*]
set index 0
foreach net [fanout_roots] {
  build_fanout_tree $net fanout_tree$index
  incr index
}

# SRAM capture flip-flops
# Every macro output drives one scan flip-flop. The buffers that placement
# put between them are removed and the flip-flop is moved next to its pin,
# on the pin side, which holds the pin's 0.06 pF limit.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [unbuffer [$iterm getNet]]
    if {[llength $loads] != 1} continue
    set flop [[lindex $loads 0] getInst]
    if {![string match sg13g2_sdf* [[$flop getMaster] getName]]} continue
    place_beside_pin $flop $iterm 7.56
  }
}

# electrical repair
# Global routes come out longer than the placement estimate. On them 29 slew
# and 48 capacitance misses were left in run R's trial, which alone cost
# 1.1 ns of setup, so repair here keeps a 20% margin on both.
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20

global_connect
detailed_placement

proc report_clock_slack {label} {
  foreach group {clk dram_clk asynchronous} {
    set worst INF
    set total 0.0
    foreach path [find_timing_paths -path_group $group -corner slow \
                    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "INF" || $slack < $worst} { set worst $slack }
      if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    puts [format "%s: %s worst slack %s ns, TNS %.3f ns at the slow corner" $label $group $worst $total]
  }
}

estimate_parasitics -placement
report_clock_slack "before repair_timing"

# timing repair
# Sizing and pin swaps first, on every failing endpoint, then one pass with
# buffering for what is left. Since c5a7e94 the misses are a few hundred
# endpoints behind weak gates on long wires (the grant loop's table write),
# not logic depth, so the full pass stays short.
# CI checks the placed design's constraints and floorplan, not its slack,
# and sets PLACE_REPAIR=0 to leave these passes out, since on the arbiter of
# 2e50a85 they take over 20 minutes at 4 threads.
if {![info exists ::env(PLACE_REPAIR)] || $::env(PLACE_REPAIR)} {
  repair_timing -setup -skip_last_gasp -sequence "sizeup,swap" -repair_tns 100
  repair_timing -setup -skip_last_gasp -repair_tns 100
}

# detailed placement
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area
report_clock_slack "after repair_timing"
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/place.odb
write_def $build/place.def

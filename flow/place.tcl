# Lichen-FSB electrical repair and detailed placement

source flow/session.tcl
load_design global_place

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# detailed placement
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area

proc report_clock_slack {clock} {
  set worst INF
  set total 0.0
  foreach path [find_timing_paths -path_group $clock -corner slow \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  puts [format "%s: worst slack %s ns, TNS %.3f ns at the slow corner" $clock $worst $total]
}
report_clock_slack clk
report_clock_slack dram_clk
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/place.odb
write_def $build/place.def

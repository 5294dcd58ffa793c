# Lichen-FSB kit-update ECO, before stage 1: the nets whose frozen wires
# load their drivers too heavily under the updated rules (eco_loads.txt)
#
# eco/place.tcl repairs on placement estimates, which read the frozen
# design's long nets low. Record 035's sign-off found 10 driver pins over
# their capacitance limit at slow and 2 macro data pins over their slew
# limit, on nets whose wires the ECO had kept. Its worst setup path ends in
# an a221oi_1 and a nand3_1 whose outputs rise in 1.53 and 0.94 ns on 76 and
# 68 fF of wire, where the other stages of that path take 0.05 to 0.38 ns.
# This script extracts the frozen database with the updated kit's rules,
# with the slow corner's wire capacitance times 1.12 / 0.95 instead of 1.12,
# so that a pin over its limit here is within 5% of it in sign-off, and
# lists one line a net:
#   capacitance NET DRIVER_PIN  pin over its capacitance limit
#   slew        NET LOAD_PIN    pin over its slew limit
#   setup       NET DRIVER_PIN  output slew over 0.5 ns on a path that misses setup
# eco/place.tcl gives the driver of each listed net the next drive of its
# cell, or a buffer behind it where the cell has none.

source eco/common.tcl

load_eco $::build/final.odb
read_eco_parasitics eco_loads [expr {1.12 / 0.95}]

# report_check_types prints one row for each pin over its limit:
#   PIN LIMIT VALUE SLACK (VIOLATED)
# under a title and a column header. Any other line stops the script.
proc violators {flag title} {
  set report $::eco/eco_loads[string map {- _} $flag].rpt
  report_check_types $flag -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq $title || [string match "Pin *Limit *Slack" $line] || [regexp {^-+$} $line]} continue
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
      dict set pins $pin 1
      continue
    }
    error "unparsed line in report_check_types $flag: $line"
  }
  return [dict keys $pins]
}

proc net_of {pin_name} {
  set found [sta::find_pin $pin_name]
  if {$found eq "NULL"} { error "pin not found: $pin_name" }
  return [get_full_name [get_nets -of_objects $found]]
}

set nets {}
foreach pin [violators -max_capacitance "max capacitance"] {
  set net [net_of $pin]
  if {![dict exists $nets $net]} { dict set nets $net [list capacitance $net $pin] }
}
foreach pin [violators -max_slew "max slew"] {
  set net [net_of $pin]
  if {![dict exists $nets $net]} { dict set nets $net [list slew $net $pin] }
}

# slow drivers on the paths that miss setup
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "paths that miss setup at slow: [llength $ends]"
foreach end $ends {
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.5} continue
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $nets $net]} { dict set nets $net [list setup $net [get_full_name $pin]] }
  }
}

set file [open $eco/eco_loads.txt w]
puts $file "# written by eco/loads.tcl from $::build/final.odb"
dict for {net line} $nets { puts $file [join $line " "] }
close $file
set counts {}
dict for {net line} $nets { dict incr counts [lindex $line 0] }
puts "nets listed: [dict size $nets] ($counts)"

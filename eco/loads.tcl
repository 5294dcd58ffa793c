# Lichen-FSB kit-update ECO, before stage 1: the drivers that the frozen
# wires load near their limits under the updated rules (eco_loads.txt)
#
# eco/place.tcl repairs slew and capacitance on placement estimates, which
# read the frozen design's long nets low: record 035's sign-off found 10
# driver pins over their capacitance limit at slow (worst _173479_/Y 331.9
# fF against 300) and 2 macro data pins over their slew limit, on nets
# whose wires the ECO had kept. This script extracts the frozen database
# with the updated kit's rules, with the slow corner's wire capacitance
# times 1.12 / 0.95 instead of 1.12, so that a pin over its limit here is
# within 5% of it on the wire in sign-off, and lists the violators:
#   capacitance DRIVER_PIN MASTER
#   slew        LOAD_PIN   DRIVER_PIN MASTER
# eco/place.tcl gives each listed driver the next drive of its cell, or a
# buffer behind it where the cell has none.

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

proc driver_of {pin_name} {
  set pin [get_pins $pin_name]
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} { error "$pin_name: [llength $drivers] drivers" }
  return [get_full_name [lindex $drivers 0]]
}

proc master_of {pin_name} {
  return [get_property [get_cells -of_objects [get_pins $pin_name]] ref_name]
}

set lines {}
foreach pin [violators -max_capacitance "max capacitance"] {
  lappend lines [list capacitance $pin [master_of $pin]]
}
foreach pin [violators -max_slew "max slew"] {
  set driver [driver_of $pin]
  lappend lines [list slew $pin $driver [master_of $driver]]
}
set file [open $eco/eco_loads.txt w]
puts $file "# written by eco/loads.tcl from $::build/final.odb"
foreach line $lines { puts $file [join $line " "] }
close $file
puts "[llength $lines] pins near their limits:"
puts [join $lines \n]

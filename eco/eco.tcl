# Lichen-FSB kit-update ECO, stage 4: the ECO database and its views,
# extraction with the updated kit's rules, and the reports (eco.odb)

source eco/common.tcl

# A finished database can be checked on its own with ECO_CHECK_DB=FILE.odb.
if {[info exists ::env(ECO_CHECK_DB)]} {
  read_db $::env(ECO_CHECK_DB)
  check_banned "banned cells"
  exit
}

load_eco $eco/eco_setup.odb
load_frozen
set block [ord::get_db_block]

# The antennas were repaired in eco/route.tcl's session, so nothing is
# routed here.
check_antennas -report_file $eco/eco_antenna.rpt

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

write_views
read_eco_parasitics eco 1.12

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
set now [cell_masters]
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
set moved {}
dict for {name place} [places] {
  if {[dict exists $frozen_places $name] && [dict get $frozen $name] eq [dict get $now $name] &&
      [dict get $frozen_places $name] ne $place} {
    dict incr moved [dict get $now $name]
  }
}

# nets routed again, by the names that eco/place.tcl, eco/route.tcl and
# eco/setup.tcl wrote
set rerouted {}
foreach stage {place route setup} {
  set file [open $eco/eco_rerouted_$stage.txt]
  foreach name [split [string trim [read $file]] \n] {
    if {[$block findNet $name] ne "NULL"} { dict set rerouted $name 1 }
  }
  close $file
}
set nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr nets }
}
proc total {counts} { return [tcl::mathop::+ 0 {*}[dict values $counts]] }
set count [dict size $frozen]
set all [expr {[total $changed] + [total $added] + [total $removed] + [total $moved]}]

set lines [list "Kit-update ECO of $::build/final.odb, $count instances without fill" ""]
lappend lines [format "%-16s %10s %8s" change instances share]
foreach {label counts} [list "changed master" $changed new $added removed $removed moved $moved] {
  lappend lines [format "%-16s %10d %7.2f%%" $label [total $counts] [expr {100.0 * [total $counts] / $count}]]
}
lappend lines [format "%-16s %10d %7.2f%%" total $all [expr {100.0 * $all / $count}]]
lappend lines "" [format "%-16s %10d %7.2f%% of %d signal nets" "nets rerouted" [dict size $rerouted] \
  [expr {100.0 * [dict size $rerouted] / $nets}] $nets]
foreach {label counts} [list "banned in the frozen database" $frozen_banned "changed master" $changed \
                          new $added removed $removed moved $moved] {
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

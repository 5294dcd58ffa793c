# Lichen-FSB drivers that their routed wires load too heavily

# One line a net, written from the parasitics that the timer holds:
#   capacitance NET DRIVER_PIN  pin over its capacitance limit
#   slew        NET LOAD_PIN    pin over its slew limit
#   setup       NET DRIVER_PIN  output slew over BOUND ns on a path that misses setup
proc write_heavy_nets {file bound} {
  set nets {}
  foreach {kind flag title} {capacitance -max_capacitance "max capacitance" slew -max_slew "max slew"} {
    foreach pin [limit_violators $flag $title [file rootname $file]_[string trimleft $flag -].rpt] {
      set found [sta::find_pin $pin]
      if {$found eq "NULL"} { error "pin not found: $pin" }
      set net [get_full_name [get_nets -of_objects $found]]
      if {![dict exists $nets $net]} { dict set nets $net [list $kind $net $pin] }
    }
  }

  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts "paths that miss setup at slow: [llength $ends]"
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $bound} continue
      if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $nets $net]} { dict set nets $net [list setup $net [get_full_name $pin]] }
    }
  }

  set out [open $file w]
  puts $out "# written by flow/loads.tcl"
  set counts {}
  dict for {net line} $nets {
    puts $out [join $line " "]
    dict incr counts [lindex $line 0]
  }
  close $out
  puts "heavily loaded nets: [dict size $nets] ($counts)"
}

# report_check_types prints one row for each pin over its limit:
#   PIN LIMIT VALUE SLACK (VIOLATED)
# under a title and a column header. Any other line stops the script.
proc limit_violators {flag title report} {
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

# The platform's unused cells, from its config.mk
proc platform_unused {} {
  set file [open $::platform/config.mk]
  set text [read $file]
  close $file
  if {![regexp {export DONT_USE_CELLS \+= \\\n((?:\S+ \\\n)*\S+)\n} $text -> cells]} {
    error "no DONT_USE_CELLS list in $::platform/config.mk"
  }
  return [string map {\\ ""} $cells]
}

# The smallest larger drive of a cell, or "" where the kit has none
proc next_drive {master excluded} {
  if {![regexp {^(.+)_(\d+)$} $master -> base drive]} { return "" }
  set larger {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^[string map {. \\.} $base]_(\\d+)\$" $name -> size] && $size > $drive && $name ni $excluded} {
        lappend larger [list $size $name]
      }
    }
  }
  if {![llength $larger]} { return "" }
  return [lindex [lsort -integer -index 0 $larger] 0 1]
}

# The driver of each listed net gets the next drive of its cell, or a
# drive-4 buffer behind it where the kit has no larger one. With BUFFER 0
# such a net is only counted: a new buffer's nets have no extracted wire.
proc strengthen_drivers {file excluded {buffer 1}} {
  set upsized {}
  set buffered {}
  set input [open $file]
  foreach line [split [read $input] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line] kind name
    if {$kind ni {capacitance slew setup}} { error "$file: unparsed line: $line" }
    set net [sta::find_net $name]
    if {$net eq "NULL"} { error "$file: net not found: $name" }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { error "$file: $name has [llength $driver] driver pins" }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set larger [next_drive [[$inst getMaster] getName] $excluded]
    if {$larger ne ""} {
      lappend upsized $inst $larger
    } else {
      lappend buffered $net
    }
  }
  close $input
  foreach net [expr {$buffer ? $buffered : {}}] {
    insert_buffer -net $net -buffer_cell sg13g2_buf_4 -buffer_name load_buffer
  }
  foreach {inst larger} $upsized {
    $inst swapMaster [[ord::get_db] findMaster $larger]
  }
  puts "heavily loaded drivers: [expr {[llength $upsized] / 2}] given the next drive,\
    [llength $buffered] [expr {$buffer ? "buffered" : "left as they are (no larger drive)"}]"
}

# Instance masters by name, fill aside
proc cell_masters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

# Every cell that kept its master is LOCKED while the new and changed ones
# are legalized within 100 um and 10 rows, so that only their nets need
# routing again. Where that fails, the other cells may move too, in the
# flow's window. That pass turns every cell to its row's orientation, which
# undoes the flow's mirroring, so a cell that kept its place is turned back.
proc legalize_changed {unchanged} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $unchanged $name] || [dict get $unchanged $name] ne [[$inst getMaster] getName]} continue
    dict set places $inst [list [$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus LOCKED
  }
  set failed [catch {detailed_placement -max_displacement {100 40}}]
  dict for {inst place} $places { $inst setPlacementStatus PLACED }
  if {$failed} {
    puts "legalization with the other cells locked failed, so they may move too"
    detailed_placement -max_displacement {600 300}
  }
  set moved 0
  dict for {inst place} $places {
    lassign $place location orient
    if {[$inst getLocation] ne $location} {
      incr moved
    } elseif {[$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
    }
  }
  puts "legalization moved $moved cells besides the new and changed ones"
  check_placement -verbose
}

# The nets whose pins changed, moved or turned since BEFORE (record_nets)
# lose their detailed wires, and so does every clock trunk net (non-default
# rule): routers started in a new session on a database whose trunk nets
# carried wires cut some of them with no violation and no error (records
# 031 and 032). Returns those nets, which the router then routes again.
proc drop_changed_wires {before} {
  set changed [changed_nets $before]
  set trunks 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && $net ni $changed} {
      lappend changed $net
      incr trunks
    }
  }
  foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "[llength $changed] nets to route again, $trunks of them clock trunk nets that kept their pins"
  return $changed
}

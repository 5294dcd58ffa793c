# Extraction as sign-off does it: the kit's rules, via resistance from the
# technology LEF, and the capacitance scaled for the slow and fast corners.
# Sourced by session.tcl and handoff.tcl.

# via resistance
# Sign-off sets each cut layer's resistance from the technology LEF before
# it extracts, in place of the 2 ohm a cut that setRC.tcl leaves in the
# database, and so do we.
proc lef_via_resistance {lef} {
  set tech [ord::get_db_tech]
  set layer NULL
  set file [open $lef]
  foreach line [split [read $file] \n] {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*END\M} $line]} {
      set layer NULL
    } elseif {$layer ne "NULL" && [$layer getType] eq "CUT"
              && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      puts "[$layer getName]: [$layer getResistance] ohm a cut in the database, $ohms in the LEF"
      $layer setResistance $ohms
      set layer NULL
    }
  }
  close $file
}

# A copy of a SPEF with its capacitance unit scaled. The kit's extraction
# rules are nominal only, so sign-off scales the capacitance by 1.12 for the
# slow corner (maximum RC) and by 0.88 for the fast one (minimum RC), the
# spread of the kit's other rule sets. We do the same on the *C_UNIT line.
proc scale_spef {nominal scaled scale} {
  set input [open $nominal]
  set output [open $scaled.part w]
  set found 0
  while {[gets $input line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      puts $output "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $output $line
  }
  if {!$found} { error "$nominal has no *C_UNIT 1 PF line" }
  fcopy $input $output
  close $input
  close $output
  file rename -force $scaled.part $scaled
  puts "[file tail $scaled]: capacitance x$scale"
}

# Layer RC of the estimates at the sign-off corners
# setRC.tcl holds one nominal set of values and 2 ohm a via cut, for all
# corners. From the clock tree on, the estimates take each layer's
# capacitance times the corner's factor of scale_spef and each cut's
# resistance from the technology LEF, so that repair works against the
# parasitics that sign-off extracts.
proc corner_layer_rc {setrc lef} {
  set scales {slow 1.12 fast 0.88}
  set file [open $setrc]
  set lines [split [read $file] \n]
  close $file
  set count 0
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
      dict for {corner scale} $scales {
        set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
      }
      incr count
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
      dict for {corner scale} $scales {
        set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * $scale}] -corner $corner
      }
      incr count
    }
  }
  if {$count != 7} { error "$setrc: $count layer and wire lines read, 7 expected" }

  set tech [ord::get_db_tech]
  set file [open $lef]
  set layer ""
  set cuts 0
  foreach line [split [read $file] \n] {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\M} $line]} {
      set layer ""
    } elseif {$layer ne "" && [[$tech findLayer $layer] getType] eq "CUT"
              && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      foreach corner {slow fast} {
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -corner $corner
      }
      incr cuts
      set layer ""
    }
  }
  close $file
  if {$cuts != 7} { error "$lef: resistance of $cuts cut layers read, 7 expected" }
  puts "layer RC: capacitance x1.12 at slow and x0.88 at fast, $cuts cut layers from the LEF"
}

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

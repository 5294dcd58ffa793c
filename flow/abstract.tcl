# Lichen-FSB abstract LEF with the eFuse corner left open

set database $::env(HANDOFF_DB)
set folder $::env(HANDOFF_DIR)
file mkdir $folder
read_db $database

set lef $folder/lichen_fsb.lef
set part $lef.part
write_abstract_lef -bloat_occupied_layers $part

# eFuse keep-out
# The bloated abstract puts one obstruction over the whole outline on every
# layer in use, the southeast corner included. That would keep the chip's
# eFuse wiring out of the corner, so the obstructions below Metal5 are cut
# around it. The corner is a quarter of the die's width by a fifth of its
# height, as the floorplan made it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout [list [expr {[$die xMin] + round(0.75 * [$die dx])}] [$die yMin] \
  [$die xMax] [expr {[$die yMin] + round(0.20 * [$die dy])}]]
set keepout_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4}

# A rectangle less a hole, as up to four rectangles
proc subtract {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} { return [list $rect] }
  set pieces {}
  if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
  if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
  set bottom [expr {max($y0, $hy0)}]
  set top [expr {min($y1, $hy1)}]
  if {$hx0 > $x0} { lappend pieces [list $x0 $bottom $hx0 $top] }
  if {$hx1 < $x1} { lappend pieces [list $hx1 $bottom $x1 $top] }
  return $pieces
}

set file [open $part]
set lines [split [read $file] \n]
close $file
set output {}
set inside 0
set layer ""
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
  if {[regexp {^\s*END\s*$} $line]} { set inside 0 }
  if {$inside} { regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer }
  if {$inside && $layer in $keepout_layers && [regexp {^(\s*)RECT\s+(.*\S)\s*;\s*$} $line -> indent values]} {
    set rect [lmap value $values {expr {round($value * $dbu)}}]
    foreach piece [subtract $rect $keepout] {
      lappend output "${indent}RECT  [join [lmap value $piece {expr {$value / double($dbu)}}]] ;"
    }
    incr cut
    continue
  }
  if {$inside && $layer in $keepout_layers && [regexp {^\s*POLYGON} $line]} {
    error "$part: a polygon on $layer, which the keep-out cut does not handle"
  }
  lappend output $line
}
set file [open $part w]
puts -nonewline $file [join $output \n]
close $file
puts "keep-out [join [lmap value $keepout {expr {$value / double($dbu)}}]] um: $cut obstructions below Metal5 cut around it"

# read back
# The LEF is read as a library, and no obstruction or pin below Metal5 may
# reach into the corner.
read_lef -library $part
set master [[ord::get_db] findMaster lichen_fsb]
set shapes {}
foreach box [$master getObstructions] { lappend shapes obstruction $box }
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend shapes "pin [$mterm getName]" $box }
  }
}
set found {}
foreach {kind box} $shapes {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getName] ni $keepout_layers} continue
  lassign $keepout x0 y0 x1 y1
  if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
    lappend found "$kind on [$layer getName]"
  }
}
if {[llength $found]} {
  error "$part: [llength $found] shapes below Metal5 in the keep-out: [join [lrange $found 0 9] {, }]"
}
puts "[file tail $lef]: [llength [$master getObstructions]] obstructions, none below Metal5 in the keep-out"
file rename -force $part $lef

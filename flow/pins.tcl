# Pins in the fixed order of flow/pin_order.tsv, spread over the spans in pin_spans

if {![info exists pin_spans]} {
  error "pins: pin_spans is not set, the floorplan must give every span as {edge start end} in microns"
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc fail_on_list {items message} {
  if {[llength $items] > 0} {
    error "pins: $message ([llength $items]): [join [lrange $items 0 9] {, }][expr {[llength $items] > 10 ? ", ..." : ""}]"
  }
}

# One track pattern per layer and axis is expected, as flow/floorplan.tcl
# makes them. Returns {origin count step} in DBU.
proc track_pattern {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} { error "pins: layer $layer_name is not in the technology" }
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL" || [$grid getNumGridPatterns$axis] != 1} {
    error "pins: $layer_name needs exactly one track pattern along [string tolower $axis]"
  }
  return [$grid getGridPattern$axis 0]
}

# pin table
set table_file flow/pin_order.tsv
set table_channel [open $table_file]
set table_lines [split [read $table_channel] \n]
close $table_channel

set header {}
set pin_rows [dict create]
set span_rows [dict create]
foreach line $table_lines {
  if {$line eq {} || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  if {$header eq {}} {
    set header $fields
    if {$header ne {port edge span layer order}} {
      error "pins: $table_file has the columns '$header' instead of port, edge, span, layer, order"
    }
    continue
  }
  if {[llength $fields] != 5} { error "pins: $table_file has a row of [llength $fields] fields: $line" }
  lassign $fields port edge span layer order
  if {![string is integer -strict $order]} { error "pins: $port has the order '$order' in $table_file" }
  if {[dict exists $pin_rows $port]} { error "pins: port $port has two rows in $table_file" }
  dict set pin_rows $port $fields
  dict lappend span_rows $span [list $order $port $layer $edge]
}

# ports against rows
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $pin_rows [$bterm getName]]} { lappend missing [$bterm getName] }
}
fail_on_list $missing "ports without a row in $table_file"

set unknown {}
foreach port [dict keys $pin_rows] {
  if {[$block findBTerm $port] eq "NULL"} { lappend unknown $port }
}
fail_on_list $unknown "rows of $table_file for ports the design does not have"

# spans against the floorplan
set die [$block getDieArea]
set die_length [dict create \
  left [$die dy] right [$die dy] top [$die dx] bottom [$die dx]]
set missing {}
dict for {span entries} $span_rows {
  if {![dict exists $pin_spans $span]} {
    lappend missing $span
    continue
  }
  set value [dict get $pin_spans $span]
  if {[llength $value] != 3} { error "pins: pin_spans $span is '$value' instead of {edge start end}" }
  lassign $value edge start end
  if {![dict exists $die_length $edge]} { error "pins: span $span is on edge '$edge', not left, right, top or bottom" }
  if {![string is double -strict $start] || ![string is double -strict $end] || $start >= $end} {
    error "pins: span $span runs from '$start' to '$end' um"
  }
  if {$start < 0 || $end * $dbu > [dict get $die_length $edge]} {
    error [format "pins: span %s from %.2f to %.2f um leaves the %s edge (0 to %.2f um)" \
      $span $start $end $edge [expr {[dict get $die_length $edge] / double($dbu)}]]
  }
  foreach row $entries {
    if {[lindex $row 3] ne $edge} {
      error "pins: [lindex $row 1] is on the [lindex $row 3] edge in $table_file, but span $span is on the $edge edge"
    }
  }
}
fail_on_list $missing "spans of $table_file missing from pin_spans"

set edge_spans [dict create]
foreach span [dict keys $span_rows] {
  lassign [dict get $pin_spans $span] edge start end
  dict lappend edge_spans $edge [list $start $end $span]
}
dict for {edge spans} $edge_spans {
  set previous {}
  foreach entry [lsort -real -index 0 $spans] {
    if {$previous ne {} && [lindex $entry 0] < [lindex $previous 1]} {
      error "pins: spans [lindex $previous 2] and [lindex $entry 2] overlap on the $edge edge"
    }
    set previous $entry
  }
}

# track positions
# Each span's pins are spread evenly over its tracks. Two pins on one layer
# must be at least two tracks apart, so with alternating layers a span needs
# one track per pin.
set pin_locations [dict create]
set edge_layer_pins [dict create]
dict for {span entries} $span_rows {
  lassign [dict get $pin_spans $span] edge start end
  set axis [expr {$edge in {left right} ? "Y" : "X"}]
  set entries [lsort -integer -index 0 $entries]
  set count [llength $entries]

  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $entries $index 0] != $index + 1} {
      error "pins: span $span in $table_file does not count its order from 1 to $count"
    }
  }

  set pattern {}
  set layers [lsort -unique [lmap row $entries {lindex $row 2}]]
  foreach layer $layers {
    set layer_pattern [track_pattern $layer $axis]
    if {$pattern ne {} && $layer_pattern ne $pattern} {
      error "pins: span $span mixes layers with different tracks ([join $layers {, }])"
    }
    set pattern $layer_pattern
  }
  lassign $pattern origin track_count step

  set first_track [expr {max(0, -(($origin - round($start * $dbu)) / $step))}]
  set last_track [expr {min($track_count - 1, (round($end * $dbu) - $origin) / $step)}]
  set tracks [expr {$last_track - $first_track + 1}]

  set closest_gap $count
  set last_index [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $entries $index 2]
    if {[dict exists $last_index $layer]} {
      set closest_gap [expr {min($closest_gap, $index - [dict get $last_index $layer])}]
    }
    dict set last_index $layer $index
  }
  set needed [expr {$count == 1 ? 1 : 1 + (2 * ($count - 1) + $closest_gap - 1) / $closest_gap}]
  set needed [expr {max($needed, $count)}]
  if {$tracks < $needed} {
    error [format "pins: span %s on the %s edge (%.2f to %.2f um) holds %d tracks for %d pins, it needs %d tracks or %.2f um from first to last pin" \
      $span $edge $start $end $tracks $count $needed [expr {($needed - 1) * $step / double($dbu)}]]
  }

  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $entries $index] order port layer
    if {$count == 1} {
      set track [expr {$first_track + ($tracks - 1) / 2}]
    } else {
      set track [expr {$first_track + (2 * $index * ($tracks - 1) + $count - 1) / (2 * ($count - 1))}]
    }
    set position [expr {$origin + $track * $step}]
    dict set pin_locations $port [list $edge $layer $position]
    dict lappend edge_layer_pins "$edge $layer" [list $position $port $step]
  }
}

# spacing on every edge and layer, spans together
dict for {key pins} $edge_layer_pins {
  set previous {}
  foreach pin [lsort -integer -index 0 $pins] {
    if {$previous ne {} && [lindex $pin 0] - [lindex $previous 0] < 2 * [lindex $pin 2]} {
      error [format "pins: %s and %s are %.2f um apart on %s, under two tracks" \
        [lindex $previous 1] [lindex $pin 1] [expr {([lindex $pin 0] - [lindex $previous 0]) / double($dbu)}] $key]
    }
    set previous $pin
  }
}

# placement
# Each pin is the layer's minimum width across and long enough for the
# minimum area, rounded up to the manufacturing grid. Its centre is given
# half a length inside the die, so place_pin leaves it where it is put.
set grid [$tech getManufacturingGrid]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
dict for {port location} $pin_locations {
  lassign $location edge layer position
  set tech_layer [$tech findLayer $layer]
  set width [$tech_layer getWidth]
  set length [expr {max($width, $grid * int(ceil([$tech_layer getArea] * $dbu * $dbu / $width / $grid - 1e-9)))}]
  switch $edge {
    left { set pin_x [expr {$die_x0 + $length / 2.0}]; set pin_y $position; set size [list $length $width] }
    right { set pin_x [expr {$die_x1 - $length / 2.0}]; set pin_y $position; set size [list $length $width] }
    top { set pin_x $position; set pin_y [expr {$die_y1 - $length / 2.0}]; set size [list $width $length] }
    bottom { set pin_x $position; set pin_y [expr {$die_y0 + $length / 2.0}]; set size [list $width $length] }
  }
  place_pin -pin_name $port -layer $layer \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -pin_size [lmap value $size {expr {$value / double($dbu)}}] \
    -force_to_die_boundary
}
puts "pins: [dict size $pin_locations] pins placed from $table_file in [dict size $span_rows] spans"

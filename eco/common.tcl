# Lichen-FSB kit-update ECO: what its four stages share
# eco/place.tcl swaps, repairs, legalizes and routes the changed nets
# globally (eco_placed.odb), eco/route.tcl routes them in detail and repairs
# the antennas (eco_routed.odb), eco/setup.tcl sizes cells on that database's
# extraction and routes the nets they touch (eco_sized.odb, eco_setup.odb),
# and eco/eco.tcl writes the ECO database, its views and reports (eco.odb).

source flow/session.tcl
source flow/loads.tcl
source flow/setup_moves.tcl
set ::clock_tree_built 1

set eco build/eco
if {[info exists ::env(ECO_BUILD)]} { set eco $::env(ECO_BUILD) }
set kit build/eco/kit
if {[info exists ::env(ECO_KIT)]} { set kit $::env(ECO_KIT) }
file mkdir $eco

# banned cells
# Each line of the kit's list names a banned cell and its replacement, or -
# where the kit has no cell of the same function.
set replacement {}
set file [open $kit/banned_cells.txt]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} continue
  dict set replacement [lindex $line 0] [lindex $line 1]
}
close $file
set banned [dict keys $replacement]

proc check_banned {label} {
  set left {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::banned} { lappend left "[$inst getName] ($master)" }
  }
  if {[llength $left]} {
    error "$label: banned instances left: [llength $left], [join [lrange $left 0 9] {, }]"
  }
  puts "$label: no banned instance left"
}

# A stage's database with the updated kit's layer RC at the sign-off corners
# (x1.12 slow, x0.88 fast) and the LEF's via resistance, as route.tcl times
# the frozen design, the banned cells kept out of repair, and route.tcl's
# routing layers and layer adjustments. Without the adjustments the ECO's
# 14,861 rerouted nets left 86,209 violations after the router's first round
# on run Y's database.
proc load_eco {odb} {
  read_db $odb
  constrain_design
  corner_layer_rc $::kit/setRC.tcl $::platform/lef/sg13g2_tech.lef
  set_dont_use $::banned
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.30
  set_global_routing_layer_adjustment Metal4 0.05
  set_global_routing_layer_adjustment Metal5 0.05
}

# Instance places by name, fill aside
proc places {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set found [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

# The nets whose wires a stage destroyed and routed again, one name a line
proc write_rerouted {file nets} {
  set out [open $file w]
  foreach net $nets { puts $out [$net getName] }
  close $out
}

proc macro_places {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set found [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $found
}

# The frozen database's masters, places, macro places and banned counts, which
# eco/place.tcl reads before its first edit and the later stages compare
# against, go into eco_frozen.tcl beside its database.
proc save_frozen {} {
  set file [open $::eco/eco_frozen.tcl w]
  puts $file "# written by eco/place.tcl from $::build/final.odb"
  foreach name {frozen frozen_places macros frozen_banned} {
    puts $file [list set ::$name [set ::$name]]
  }
  close $file
}

proc load_frozen {} {
  source $::eco/eco_frozen.tcl
}

# The macros are LOCKED, so legalization leaves them where they are. They
# are held to their frozen places here too, since the sign-off [frozen]
# table has no item for them alone.
proc check_macros {} {
  dict for {name place} [macro_places] {
    if {![dict exists $::macros $name] || [dict get $::macros $name] ne $place} {
      error "macro $name moved or added: $place"
    }
  }
  if {[dict size [macro_places]] != [dict size $::macros]} {
    error "macros removed: [dict size [macro_places]] of [dict size $::macros] left"
  }
}

# Extraction with the updated kit's rules, as read_extraction in session.tcl:
# NAME.spef nominal, the slow corner's copy times SLOW and the fast one's
# times 0.88.
proc read_eco_parasitics {name slow} {
  lef_via_resistance $::platform/lef/sg13g2_tech.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit/IHP_rcx_patterns.rules
  write_spef $::eco/$name.spef
  foreach {corner scale} [list slow $slow fast 0.88] {
    scale_spef $::eco/$name.spef $::eco/${name}_$corner.spef $scale
    read_spef -corner $corner $::eco/${name}_$corner.spef
  }
}

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# detailed router arguments; the caller names the report and the last round
proc route_args {name end_iter} {
  return [list -output_drc $::eco/${name}_drc.rpt -output_maze $::eco/${name}_maze.log -verbose 1 \
    -droute_end_iter $end_iter]
}

# Antenna rounds on a routed ECO database
# Each round puts diodes on the nets over the ratio and routes again in this
# session, as detail_route.tcl does for the frozen design, whose three
# rounds left every clock trunk net whole. The routers of record 031's
# eco/route.tcl and record 032's eco/eco.tcl each started in a new session on
# a database whose trunk nets carried wires, and each cut some of them with
# no violation and no error. The nets whose pins the diodes changed or moved
# lose their wires first. Returns those nets; the router's reports are
# named NAME0, NAME1 and NAME2.
proc eco_antenna_rounds {name} {
  set rerouted {}
  set round 0
  while {$round < 3 && [check_antennas]} {
    remove_fillers
    set before [record_nets]
    repair_antennas sg13g2_antennanp -iterations 1
    set diode_nets [changed_nets $before]
    foreach net $diode_nets {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    lappend rerouted {*}$diode_nets
    puts "antenna round $round: [llength $diode_nets] nets routed again"
    filler_placement $::fillers
    detailed_route {*}[route_args $name$round 8]
    puts "router violations: [drt::detailed_route_num_drvs]"
    incr round
  }
  return $rerouted
}

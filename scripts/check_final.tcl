# Hold buffers, keep-out, clock skew and outline of a finished database
# CHECK_DB=FILE.odb openroad -exit scripts/check_final.tcl
#   CHECK_FLOORPLAN_DB (default build/flow/floorplan.odb) gives the starting utilization.
#   CHECK_GDS (default build/flow/final.gds) gives the shapes in the keep-out.
#   CHECK_LIMITS (default signoff/lichen_fsb.limits.toml) gives the die area goal.
#   CHECK_ONLY picks parts from "hold keepout clocks outline".

source flow/session.tcl

set failures 0

proc check {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc give_up {what} {
  puts "FAIL $what"
  exit 1
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set parts {hold keepout clocks outline}
if {[info exists ::env(CHECK_ONLY)]} { set parts $::env(CHECK_ONLY) }
foreach part $parts {
  if {$part ni {hold keepout clocks outline}} { give_up "unknown part '$part' in CHECK_ONLY" }
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
if {![file exists $database]} { give_up "database $database not found" }
read_db $database
constrain_design

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
puts "database $database"

# Python for the GDS and limits readers
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]

# clock tree
# The tree is taken as built when no clock port drives more than eight pins
# itself, the kit's fanout limit. Before the tree each port drives every
# register of its clock.
set tree 1
foreach clock {clk dram_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { give_up "no net on clock port $clock" }
  set sinks [llength [[$bterm getNet] getITerms]]
  puts "$clock port drives $sinks pins"
  if {$sinks > 8} { set tree 0 }
}
puts [expr {$tree ? "clock tree built" : "no clock tree"}]

# hold buffers
# repair_timing -hold names each cell it adds hold<N> and uses buffers and
# delay cells for them. A cell counts as a hold buffer when it matches both,
# so the buffers of setup repair and of the clock tree, which carry other
# names, are left out. Fill, decap and antenna cells are not counted in the
# total.
if {"hold" in $parts} {
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
  set figures [format "%d hold buffers, %.0f of %.0f um2 of standard cells, %.2f%%" $hold_count $hold_area $cell_area $share]
  if {!$tree} {
    check 0 "hold-buffer share not judged before the clock tree and its hold repair ($figures)"
  } elseif {$hold_count == 0} {
    check 0 "no cell named hold<N> found on a database with a clock tree ($figures)"
  } else {
    check [expr {$share < 8.0}] "hold-buffer share under 8% ($figures)"
  }
}

# eFuse keep-out
# The southeast corner, a quarter of the die's width by a fifth of its
# height, holds no cell and nothing on Metal1 to Metal4 or Via1 to Via4.
# Cells are read from the database. Wires, vias, pins and fill are read from
# the GDS by scripts/check_keepout.py, because the Tcl binding cannot return
# the offsets of the router's patches.
if {"keepout" in $parts} {
  lassign [box_list [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  set keepout [list [expr {round($die_x0 + 0.75 * ($die_x1 - $die_x0))}] $die_y0 \
    $die_x1 [expr {round($die_y0 + 0.20 * ($die_y1 - $die_y0))}]]
  puts [format "keep-out %.3f %.3f %.3f %.3f um" {*}[lmap value $keepout {microns $value}]]

  set cells {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_list [$inst getBBox]] $keepout]} { lappend cells [$inst getName] }
  }
  set found [string trim "[llength $cells] found [lrange $cells 0 4]"]
  check [expr {[llength $cells] == 0}] "no cell in the keep-out ($found)"

  # shapes from the GDS
  # The GDS layer numbers come from the kit's stream map, sg13g2.map, which
  # the Makefile also hands to def2stream.
  set gds [expr {[info exists ::env(CHECK_GDS)] ? $::env(CHECK_GDS) : "$build/final.gds"}]
  set command [list $python [file join [file dirname [info script]] check_keepout.py] \
    --map $platform/sg13g2.map \
    --die {*}[lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] {format %.4f [microns $value]}] \
    --corner {*}[lmap value $keepout {format %.4f [microns $value]}] $gds]
  set status [catch {exec {*}$command 2>@1} output]
  regsub {\n?child process exited abnormally$} $output {} output
  puts $output
  set failed [regexp -all -line {^FAIL } $output]
  incr failures $failed
  if {$status && !$failed} {
    check 0 "GDS keep-out check ended without a result"
  } elseif {![regexp -line {^(PASS|FAIL) no shape on } $output]} {
    check 0 "GDS keep-out check gave no result for the shapes"
  }
}

# clock skew and insertion delay
# Arrival is the late arrival of the rising edge at each register's clock
# pin, with propagated clocks. Every flip-flop must lie within 2% of the
# period or 300 ps of its clock's mean, whichever is wider, and every macro
# clock pin within 3% or 500 ps. These are signoff's bars for registers on
# port paths. We hold all registers to them, because the port budgets count
# from the mean arrival and a register far from it eats into its neighbours'
# budget just as a port register does.
if {"clocks" in $parts} {
  set routed 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$wire isGlobalWire]} {
      set routed 1
      break
    }
  }
  if {$routed} {
    set spef [file join [file dirname $database] check_final.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach scene {slow fast} { read_spef -corner $scene $spef }
    puts "parasitics extracted from the routing ($spef)"
  } else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  }
  set_propagated_clock [all_clocks]

  foreach clock {clk dram_clk} {
    set period [get_property [get_clocks $clock] period]
    set flop_bar [expr {max(0.02 * $period, 0.300)}]
    set macro_bar [expr {max(0.03 * $period, 0.500)}]
    set flop_pins {}
    set macro_pins {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macro_pins $pin
      } else {
        lappend flop_pins $pin
      }
    }
    if {[llength $flop_pins] == 0} { give_up "no flip-flop clock pins on $clock" }

    foreach scene {slow fast} {
      set scene_object [sta::find_scene $scene]
      set arrivals {}
      set macro_arrivals {}
      set named {}
      set unread {}
      foreach pin [concat $flop_pins $macro_pins] {
        sta::redirect_string_begin
        sta::report_arrival_wrt_clks $pin $scene_object 0 4
        set text [sta::redirect_string_end]
        if {![regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text - late]} {
          # A macro port may be clocked by the other clock alone.
          if {$pin in $macro_pins} continue
          lappend unread [get_full_name $pin]
          continue
        }
        if {$pin in $macro_pins} {
          lappend macro_arrivals [list [get_full_name $pin] $late]
        } else {
          lappend arrivals $late
          lappend named [list $late [get_full_name $pin]]
        }
      }
      if {[llength $unread]} { give_up "$clock $scene: no rising arrival at [llength $unread] clock pins ([lrange $unread 0 2])" }

      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
      set worst [expr {max($high - $mean, $mean - $low)}]
      set outside 0
      foreach late $arrivals {
        if {abs($late - $mean) > $flop_bar} { incr outside }
      }
      check [expr {$tree && $worst <= $flop_bar}] [format \
        "%s %s: %d flip-flops, arrival min %.3f mean %.3f max %.3f ns, spread %.3f ns, %.3f ns from the mean (at most %.3f, %d beyond)%s" \
        $clock $scene [llength $arrivals] $low $mean $high [expr {$high - $low}] $worst $flop_bar $outside \
        [expr {$tree ? "" : ", no clock tree"}]]
      set sorted [lsort -real -index 0 $named]
      puts [format "  earliest %s, latest %s" [lindex $sorted 0 1] [lindex $sorted end 1]]

      set far {}
      foreach entry $macro_arrivals {
        lassign $entry name late
        if {abs($late - $mean) > $macro_bar} { lappend far [format "%s %.3f" $name $late] }
      }
      set spread [lmap entry $macro_arrivals {format %.3f [lindex $entry 1]}]
      set macros_read [expr {[llength $macro_arrivals] > 0 || [llength $macro_pins] == 0}]
      check [expr {$tree && $macros_read && [llength $far] == 0}] [format \
        "%s %s: %d macro clock pins within %.3f ns of the mean (arrivals %s)%s" \
        $clock $scene [llength $macro_arrivals] $macro_bar $spread [expr {$tree ? "" : ", no clock tree"}]]
    }
  }
}

# outline and starting utilization
# The die is a 1.2:1 rectangle. It adds pin margins of 20.16 um at the sides
# and 22.68 um at top and bottom to a core of 1.2:1, which alone takes its
# aspect to about 1.19, so it is held to 1.2 within 1%. Its area must also
# lie in the die_area_um2 goal of the limits file.
# Starting utilization is counted on the netlist that global placement
# receives, the floorplan database after scan replacement. Scan flip-flops,
# clock gates and tie cells count at their own area, the macros are added,
# and the sum is taken over the core. A database without scan flip-flops
# fails. Buffers and delay cells are skipped in case any survive synthesis.
# The floorplan rounds the core to whole rows and sites, which keeps this
# within 0.1 point of 54%, so a miss of more than one point means the
# outline was not derived from this netlist.
if {"outline" in $parts} {
  set floorplan_path [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/floorplan.odb"}]
  if {![file exists $floorplan_path]} { give_up "floorplan database $floorplan_path not found" }
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_path
  set plan [[$floorplan getChip] getBlock]

  set die [$plan getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set aspect [expr {$width / $height}]
  check [expr {[[$plan getDieAreaPolygon] isRect]}] "die of $floorplan_path is a rectangle"
  check [expr {abs($aspect / 1.2 - 1) <= 0.01}] [format "die %.2f x %.2f um, aspect %.4f (1.2 within 1%%)" $width $height $aspect]
  check [expr {[box_list $die] eq [box_list [$block getDieArea]]}] "die of $database is the floorplan's"

  # die area goal
  set limits [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/lichen_fsb.limits.toml"}]
  set reader {
import sys, tomllib
goals = [goal for goal in tomllib.load(open(sys.argv[1], "rb")).get("goal", []) if goal.get("figure") == "die_area_um2"]
if len(goals) != 1 or "min" not in goals[0] or "max" not in goals[0]:
    sys.exit(f"expected one die_area_um2 goal with min and max, found {len(goals)}")
print(goals[0]["min"], goals[0]["max"])
  }
  if {[catch {exec $python -c $reader $limits 2>@1} range]} {
    regsub {\n?child process exited abnormally$} $range {} range
    check 0 "die_area_um2 goal read from $limits ([string map {\n { }} $range])"
  } else {
    lassign $range area_min area_max
    set die_area [expr {$width * $height}]
    check [expr {$die_area >= $area_min && $die_area <= $area_max}] \
      [format "die area %.0f um2 within the die_area_um2 goal %.0f to %.0f um2" $die_area $area_min $area_max]
  }

  # starting utilization
  set cells 0.0
  set macros 0.0
  set scan 0
  foreach inst [$plan getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [regexp {^sg13g2_(buf|dlygate)} $name]} continue
    if {[regexp {^sg13g2_sdf} $name]} { incr scan }
    set cells [expr {$cells + [master_area $master]}]
  }
  set core [expr {[[$plan getCoreArea] area] / double($dbu * $dbu)}]
  set start [expr {100.0 * ($cells + $macros) / $core}]
  check [expr {$scan > 0 && abs($start - 54.0) <= 1.0}] [format \
    "starting utilization %.1f%% (54%% +/- 1): cells %.0f um2 with %d scan flip-flops, macros %.0f um2, core %.0f um2" \
    $start $cells $scan $macros $core]
}

puts "$failures failed"
if {$failures} { exit 1 }

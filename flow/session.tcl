# Libraries, parasitics and constraints for the stages after synthesis

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
# Build folder, build/flow unless the Makefile names another
set build build/flow
if {[info exists ::env(FLOW_BUILD)]} { set build $::env(FLOW_BUILD) }

source flow/spef.tcl

# corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/lib/${master}_fast_1p32V_m55C.lib
}

# A macro by its master and by its own instance name (rb0, wb1, sb ...),
# which may sit anywhere in the hierarchical path.
proc find_macro {master role} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[lsearch -exact [split [$inst getName] {/.}] $role] >= 0} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "expected one $master named $role, found [llength $found]"
  }
  return [lindex $found 0]
}

# Moves a cell next to a macro pin, outside the macro edge nearest to the
# pin, with the given clearance in microns between edge and cell
proc place_beside_pin {inst iterm clearance} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gap [expr {round($clearance * $dbu)}]
  set box [[$iterm getInst] getBBox]
  set master [$inst getMaster]
  lassign [$iterm getAvgXY] - x y
  set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
    [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
    0 { set x [expr {[$box xMin] - $gap - [$master getWidth]}] }
    1 { set x [expr {[$box xMax] + $gap}] }
    2 { set y [expr {[$box yMin] - $gap - [$master getHeight]}] }
    3 { set y [expr {[$box yMax] + $gap}] }
  }
  $inst setLocation $x $y
}

# A box in microns, {x0 y0 x1 y1}
proc box_microns {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL"} break
    set input NULL
    foreach name {CLK A} {
      set pin [$driver findITerm $name]
      if {$pin ne "NULL"} {
        set input $pin
        break
      }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# A chain may not end on a flip-flop whose D comes straight from another
# flip-flop, a tie cell or an input port: that is how a synchronizer's first
# stage looks.
proc may_end {inst} {
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]]} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_tie* $master]} { return 0 }
  }
  return 1
}

# Loads of a net: every pin on it that is not an output
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Delay chains
# A setup pass of repair_timing leaves rebuffer cells in series, each driving
# only the next one, up to 41 in a row. Such a chain adds up to 3.9 ns to the
# grant loop and no hold check needs it, so every chain of three or more is
# removed after each setup pass. Called with no instances, remove_buffers
# removes every buffer in the design, so the list is checked first.
proc remove_delay_chains {} {
  set next_buffer {}
  set has_driver {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![is_buffer $inst]} continue
    set net [[$inst findITerm X] getNet]
    set sinks [loads $net]
    if {[llength [$net getBTerms]] || [llength $sinks] != 1} continue
    set next [[lindex $sinks 0] getInst]
    if {![string match rebuffer* [$next getName]] || ![is_buffer $next]} continue
    dict set next_buffer [$inst getName] [$next getName]
    dict set has_driver [$next getName] 1
  }
  set chain_cells {}
  dict for {head -} $next_buffer {
    if {[dict exists $has_driver $head]} continue
    set chain [list $head]
    while {[dict exists $next_buffer [lindex $chain end]]} {
      lappend chain [dict get $next_buffer [lindex $chain end]]
    }
    if {[llength $chain] >= 3} { lappend chain_cells {*}$chain }
  }
  puts "delay chains: [llength $chain_cells] buffers removed"
  if {[llength $chain_cells]} { remove_buffers {*}$chain_cells }
}

# Removes the buffers that repair put behind a net and connects their loads
# to it again. A buffer that drives a port is kept as a load.
proc unbuffer {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [llength [[$output getNet] getBTerms]] == 0} {
        lappend buffers $inst
        lappend nets [$output getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  set outputs [lmap inst $buffers {[$inst findITerm X] getNet}]
  foreach iterm $loads { $iterm disconnect }
  foreach inst $buffers { odb::dbInst_destroy $inst }
  foreach output $outputs { odb::dbNet_destroy $output }
  foreach iterm $loads { $iterm connect $net }
  return $loads
}

# Groups of at most eight loads, split in halves across the longer side of
# their spread. Each item is {x y iterm}.
proc fanout_groups {items} {
  if {[llength $items] <= 8} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {int(ceil([llength $items] / 16.0)) * 8}]
  return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]]] \
    [fanout_groups [lrange $sorted $half end]]]
}

# The nets that drive reset and scan enable pins, found back through any
# buffers that repair put on them
proc fanout_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin {RESET_B SCE} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      while {true} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$net ni $roots} { lappend roots $net }
    }
  }
  return $roots
}

# Balanced buffer tree on a net of many loads. Every driver gets at most
# eight loads, the kit's fanout limit, every load sits the same number of
# levels down, and each buffer starts at the centre of its loads.
proc build_fanout_tree {net name} {
  set block [ord::get_db_block]
  set items {}
  foreach iterm [unbuffer $net] {
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $x $y $iterm]
  }
  set level 0
  while {[llength $items] > 8} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set next {}
    set count 0
    foreach group [fanout_groups $items] {
      set buffer [odb::dbInst_create $block $master ${name}_${level}_$count]
      set output [odb::dbNet_create $block ${name}_net_${level}_$count]
      [$buffer findITerm X] connect $output
      set x 0
      set y 0
      foreach item $group {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $output
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    puts "$name level $level: $count [$master getName]"
    set items $next
    incr level
  }
  foreach item $items { [lindex $item 2] connect $net }
}

# Once the design is linked: the platform's unused cells, the functional
# constraints and the layers' RC. scan_en stays free, so that the shift paths
# get hold repair too. test_mode only lets the resets bypass their
# synchronizers, and left free it times rst_n and dram_rst_n straight into
# logic, so the flow holds it at 0 as the functional mode does.
proc constrain_design {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
  read_sdc constraints/func.sdc
  set_case_analysis 0 [get_ports test_mode]
  source $::platform/setRC.tcl
}

proc load_design {stage} {
  read_db $::build/$stage.odb
  constrain_design
}

# Worst slack of a path group at a corner, or "" when it has no path
proc worst_slack {group corner delay} {
  set paths [find_timing_paths -path_group $group -corner $corner -path_delay $delay -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

# Worst slack and TNS of each clock at each corner, setup and hold
proc report_slack {label} {
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      foreach group {clk dram_clk} {
        # A search frees the paths of the one before, so each slack is read
        # before the next search.
        set worst [worst_slack $group $corner $delay]
        if {$worst eq ""} continue
        set total 0.0
        foreach path [find_timing_paths -path_group $group -corner $corner -path_delay $delay \
                        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          set total [expr {$total + [get_property $path slack]}]
        }
        puts [format "%s: %s %s at %s, WNS %.3f ns, TNS %.3f ns" $label $group $check $corner $worst $total]
      }
    }
  }
}

# Cells that hold repair added, as a count and a share of the cell area
proc report_hold_buffers {label} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set hold 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cells [expr {$cells + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  puts [format "%s: %d hold buffers, %.0f um2, %.2f%% of %.0f um2 of cells" \
    $label $count $hold [expr {100 * $hold / $cells}] $cells]
}

# Clock arrival at the register and macro clock pins of each clock: the late
# arrival at the slow corner and the early one at the fast corner. Their
# spread stands for the skew, since report_clock_skew pairs registers with
# clock gate pins.
proc report_clock_arrivals {label} {
  foreach clock {clk dram_clk} {
    foreach kind {registers macros} {
      set late {}
      set early {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock] != ($kind eq "macros")} continue
        if {$kind eq "macros" && [clock_source $iterm] ne $clock} continue
        set slow [get_property $pin arrival_max_rise]
        set fast [get_property $pin arrival_min_rise]
        if {abs($slow) > 1e3 || abs($fast) > 1e3} continue
        lappend late $slow
        lappend early $fast
      }
      if {![llength $late]} continue
      foreach {corner values} [list slow $late fast $early] {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts [format "%s: %s %s, %d pins at %s, latency %.3f to %.3f ns, mean %.3f, spread %.3f" \
          $label $clock $kind [llength $values] $corner $low $high \
          [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
      }
    }
  }
}

# The nets whose pins changed, moved or turned since record_nets, so that
# their wires can be destroyed and routed again
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc record_nets {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set state [$net getName] [net_pins $net]
  }
  return $state
}

proc changed_nets {before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Antenna rounds on a routed design. A round needs room for its diodes, so
# the fill comes out and goes back in, and the router runs again.
proc antenna_rounds {rounds fillers route_args} {
  set round 0
  while {$round < $rounds && [check_antennas]} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $fillers
    detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $::build/antenna.rpt
}

# Extraction of the routed wires into <stage>.spef, as sign-off extracts:
# the kit's rules, via resistance from the LEF, and the capacitance times
# 1.12 at the slow corner and 0.88 at the fast one (spef.tcl). With the
# platform's rules and one nominal SPEF at both corners, run Y read -1.13 ns
# of setup where sign-off found -1.57 ns.
proc read_extraction {stage} {
  lef_via_resistance $::platform/lef/sg13g2_tech.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $::build/$stage.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    scale_spef $::build/$stage.spef $::build/${stage}_$corner.spef $scale
    read_spef -corner $corner $::build/${stage}_$corner.spef
  }
}

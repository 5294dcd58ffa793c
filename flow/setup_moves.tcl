# Lichen-FSB setup moves on extracted wires: what flow/routed_setup.tcl and
# the ECO's eco/setup.tcl share
#
# A move changes only a cell's master, so every net keeps the extracted wire
# that it is timed on. Each cell that drives a path under the margin is tried
# at the next larger drive of its cell and, where that is missing or not
# kept, at the next smaller one (which unloads the cell before it); each cell
# that loads such a path from the side is tried at the next smaller drive. A
# change stays only where it raises the total negative slack (or, with none
# left, the worst slack) without lowering the worst setup slack, and without
# taking the worst hold slack below zero or below what it was.

# The next drive of a cell up (step 1) or down (step -1), or ""
proc drive_step {master excluded step} {
  if {![regexp {^(.+)_(\d+)$} $master -> base drive]} { return "" }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regexp "^[string map {. \\.} $base]_(\\d+)\$" $name -> size] && $name ni $excluded
          && ($step > 0 ? $size > $drive : $size < $drive)} {
        lappend found [list $size $name]
      }
    }
  }
  if {![llength $found]} { return "" }
  set found [lsort -integer -index 0 $found]
  return [lindex $found [expr {$step > 0 ? 0 : "end"}] 1]
}

proc skipped {inst} {
  set name [$inst getName]
  return [expr {[[$inst getMaster] isBlock] || [string match clock_* $name] || [string match clkbuf* $name]}]
}

# worst setup slack, total negative setup slack and worst hold slack in ns
# OpenSTA's sta::worst_slack_cmd and total_negative_slack_cmd (in seconds)
# are quick, but after split_nand4 they read -3.509 and -6.907 ns on run
# AG's routed_setup database where no path had less than -0.177 ns (probes
# of 2026-12-25, with and without a set_load on the split nets).
# setup_moves compares them with the paths at the start of each round and
# takes the figures from the paths (about 1.5 s a call) from then on if
# they differ.
set ::state_from_paths 0
proc path_state {} {
  set wns ""
  set tns 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set tns [expr {$tns + $slack}]
    if {$wns eq "" || $slack < $wns} { set wns $slack }
  }
  if {$wns eq ""} {
    set wns [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -group_path_count 1] \
      {get_property $path slack}]]
  }
  set hold [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay min -group_path_count 1] \
    {get_property $path slack}]]
  return [list $wns $tns $hold]
}

proc timing_state {} {
  if {$::state_from_paths} { return [path_state] }
  return [lmap value [list [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max] \
    [sta::worst_slack_cmd min]] {expr {$value * 1e9}}]
}

proc check_timing_state {} {
  if {$::state_from_paths} return
  set quick [timing_state]
  set paths [path_state]
  foreach a $quick b $paths {
    if {abs($a - $b) > 0.001} {
      puts "timing state from the paths from here on: OpenSTA reads $quick, the paths $paths"
      set ::state_from_paths 1
      return
    }
  }
}

proc better {before after} {
  lassign $before wns tns hold
  lassign $after new_wns new_tns new_hold
  if {$new_wns < $wns - 1e-4} { return 0 }
  if {$new_hold < 0 && $new_hold < $hold - 1e-4} { return 0 }
  if {$new_tns > $tns + 1e-4} { return 1 }
  return [expr {$new_tns >= $tns - 1e-4 && $new_wns > $wns + 1e-4}]
}

# Leaf clock buffers
# Record 034's sign-off found 9 clock pins over the 150 ps slew limit at
# typical, under two buf_4 leaf buffers of the gated entry clocks whose
# sinks lie up to 600 um apart. A leaf buffer whose sinks see more than
# BOUND ns at slow goes to drive 8. Over 2,055 clock pins of that run the
# slow slew was at least 1.54 times the typical one, so 0.22 ns stands for
# at most 143 ps. Trunk buffers (non-default rule) are left alone.
proc size_leaf_clock_buffers {bound} {
  set leaf_drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $bound} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict set leaf_drivers [sta::sta_to_db_inst $driver] 1
  }
  set sized 0
  foreach inst [dict keys $leaf_drivers] {
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} continue
    if {[[[$inst findITerm X] getNet] getNonDefaultRule] ne "NULL"} continue
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    incr sized
  }
  puts "leaf clock buffers sized to drive 8: $sized of [dict size $leaf_drivers] drivers over $bound ns"
}

# The leaf clock buffer (clkbuf*, off the trunk) that drives a register's
# clock pin, or ""
proc leaf_buffer {register} {
  set clock [get_pins -of_objects $register -filter "name == CLK"]
  if {![llength $clock]} { return "" }
  set driver [get_pins -of_objects [get_nets -of_objects $clock] -filter "direction == output"]
  if {[llength $driver] != 1} { return "" }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {![string match clkbuf* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
  if {[[[$inst findITerm X] getNet] getNonDefaultRule] ne "NULL"} { return "" }
  return $inst
}

# the slowest clock edge at the sinks of a leaf clock buffer at slow, in ns
proc leaf_slew {inst} {
  set net [get_nets -of_objects [get_pins [$inst getName]/X]]
  return [tcl::mathfunc::max 0 {*}[lmap pin [get_pins -of_objects $net -filter "direction == input"] \
    {get_property $pin slew_max}]]
}

# Master swaps on the paths under MARGIN ns at slow, up to PATHS paths a
# round and ROUNDS rounds; EXCLUDED masters are never taken. Returns the
# count of cells given another drive and of those given a smaller one.
# With LEAF 1 the leaf clock buffers of the registers that capture such a
# path are tried at a smaller drive (a later clock there) and those of the
# registers that launch one at a larger drive (an earlier clock), as long
# as no sink of the buffer sees more than 0.22 ns of clock edge at slow
# (size_leaf_clock_buffers). The timer judges these like any other swap in
# the function mode; the shift mode's hold is not timed here.
proc setup_moves {margin rounds path_count excluded {leaf 0}} {
  set rejected {}
  set resized 0
  set smaller 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count $path_count \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    if {![llength $paths]} break
    # the cells that drive each path, worst path first, and the cells that
    # load a path's nets from the side
    set moves {}
    set side {}
    set late {}
    set early {}
    foreach path $paths {
      if {$leaf} {
        # ports have no cell
        foreach {end kind} [list [get_property $path endpoint] late [get_property $path startpoint] early] {
          if {[catch {get_cells -of_objects $end} register] || ![llength $register]} continue
          set buffer [leaf_buffer $register]
          if {$buffer ne ""} { dict set $kind $buffer 1 }
        }
      }
      set on_path {}
      set nets {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        dict set on_path [get_full_name $pin] 1
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[skipped $inst]} continue
        dict set moves $inst 1
        lappend nets [get_nets -of_objects $pin]
      }
      foreach net $nets {
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          if {[dict exists $on_path [get_full_name $load]]} continue
          set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
          if {[skipped $inst] || [dict exists $moves $inst]} continue
          dict set side $inst 1
        }
      }
    }
    set side_moves {}
    foreach inst [dict keys $side] {
      if {![dict exists $moves $inst]} { lappend side_moves $inst }
    }
    set accepted 0
    set tried 0
    check_timing_state
    set old [timing_state]
    foreach {insts steps} [list [dict keys $moves] {1 -1} $side_moves -1 [dict keys $late] -1 \
                             [dict keys $early] 1] {
      foreach inst $insts {
        set master [[$inst getMaster] getName]
        foreach step $steps {
          set other [drive_step $master $excluded $step]
          if {$other eq "" || [dict exists $rejected $inst $other]} continue
          incr tried
          $inst swapMaster [[ord::get_db] findMaster $other]
          set new [timing_state]
          if {[better $old $new] && (![string match clkbuf* [$inst getName]] || [leaf_slew $inst] <= 0.22)} {
            incr accepted
            set old $new
            if {$step < 0} { incr smaller }
            break
          }
          $inst swapMaster [[ord::get_db] findMaster $master]
          dict set rejected $inst $other 1
        }
      }
    }
    incr resized $accepted
    lassign [timing_state] wns tns hold
    puts [format "round %d: %d paths under %.2f ns, %d changes tried, %d cells given another drive; WNS %.3f ns, TNS %.3f ns, hold %.3f ns" \
      $round [llength $paths] $margin $tried $accepted $wns $tns $hold]
    if {!$accepted} break
  }
  puts "setup moves: $resized cells given another drive, $smaller of them a smaller one"
  return [list $resized $smaller]
}

# NAND4 split
# The kit has sg13g2_nand4_1 in no larger drive. On run AG's worst path one
# took 0.67 ns on 36 fF of wire. A NAND4 becomes a NAND3 with an AND2 in
# front: the two inputs with the least setup slack (input_order) go to the
# NAND3's A and B, the other two through the AND2. At slow the Liberty gives
# a nand3_1 0.777 ns from A falling on 0.065 pF at 0.174 ns input slew,
# where the nand4_1 takes 0.993 ns. The new cells take the NAND4's place;
# legalization moves them apart. Returns the two new instances.
proc input_order {inst} {
  set inputs {}
  foreach pin {A B C D} {
    lappend inputs [list $pin [get_property [sta::find_pin "[$inst getName]/$pin"] slack_max]]
  }
  return [lmap input [lsort -real -index 1 $inputs] {lindex $input 0}]
}

proc split_nand4 {inst order prefix index} {
  set block [ord::get_db_block]
  set nets [lmap pin $order {[$inst findITerm $pin] getNet}]
  set output [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] { $iterm disconnect }
  odb::dbInst_destroy $inst

  set nand [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand3_1] ${prefix}_nand_$index]
  set and [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] ${prefix}_and_$index]
  set middle [odb::dbNet_create $block ${prefix}_net_$index]
  [$nand findITerm A] connect [lindex $nets 0]
  [$nand findITerm B] connect [lindex $nets 1]
  [$nand findITerm C] connect $middle
  [$nand findITerm Y] connect $output
  [$and findITerm A] connect [lindex $nets 2]
  [$and findITerm B] connect [lindex $nets 3]
  [$and findITerm X] connect $middle
  $nand setLocation $x $y
  $and setLocation [expr {$x + [[$nand getMaster] getWidth]}] $y
  foreach cell [list $nand $and] {
    $cell setOrient $orient
    $cell setPlacementStatus PLACED
  }
  return [list $nand $and]
}

# Every nand4_1 that drives a path under 0 ns at slow is split where its
# third input has at least 0.25 ns more slack than its first, since the
# AND2 in front delays the third and fourth (and2_1 about 0.2 ns at slow).
# Names start with PREFIX and number on from earlier calls. The split
# cells' nets have no extracted wire until they are routed again, so they
# are timed on their pin loads alone until then: on run AG's routed_setup
# database a split NAND3's output read 8 fF, where the nand4_1 of run AG's
# worst path had 30 fF of extracted wire (probes of 2026-12-25). A set_load
# of the extracted wire capacitance on that net changed it by less than
# 1 fF.
set ::split_count 0
proc split_failing_nand4 {prefix} {
  set found {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 400 \
                  -endpoint_path_count 4 -slack_max 0 -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] getName] eq "sg13g2_nand4_1"} { dict set found $inst 1 }
    }
  }
  set count 0
  set skipped 0
  foreach inst [dict keys $found] {
    set order [input_order $inst]
    set slacks [lmap pin $order {get_property [sta::find_pin "[$inst getName]/$pin"] slack_max}]
    if {[lindex $slacks 2] - [lindex $slacks 0] < 0.25} {
      incr skipped
      continue
    }
    split_nand4 $inst $order $prefix $::split_count
    incr ::split_count
    incr count
  }
  puts "nand4_1 on failing paths split into a nand3_1 and an and2_1: $count ($skipped left, their third input within 0.25 ns of the first)"
  return $count
}

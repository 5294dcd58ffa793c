# Lichen-FSB scan shift timing of one stage's database

source flow/session.tcl

if {![info exists ::env(STAGE)] || $::env(STAGE) eq ""} {
  error "STAGE names no database"
}
set stage $::env(STAGE)
set database $build/$stage.odb
if {![file exists $database]} {
  error "$database does not exist"
}

# The port budgets count from the registers' mean clock arrival once the
# tree exists, so the flag goes up before the constraints are read.
set tree_built [expr {$stage ni {global_place place}}]
if {$tree_built} { set ::clock_tree_built 1 }
read_db $database

# shift constraints
# The functional ones stay out, and with them the flow's test_mode at 0.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
read_sdc constraints/test_shift.sdc
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
if {$tree_built} { set_propagated_clock [all_clocks] }

# parasitics
switch $stage {
  global_place - place - cts {
    estimate_parasitics -placement
    puts "$stage: wires estimated from placement"
  }
  route {
    if {[grt::have_routes]} {
      estimate_parasitics -global_routing
      puts "$stage: wires estimated from global routes"
    } else {
      estimate_parasitics -placement
      puts "$stage: no global routes, wires estimated from placement"
    }
  }
  detail_route - routed_loads - routed_loads_2 - routed_setup - routed_setup_2 - final {
    # A SPEF older than its database belongs to an earlier run, so the
    # wires are extracted again into a scratch file.
    set spef $build/$stage.spef
    set scratch [expr {![file exists $spef] || [file mtime $spef] < [file mtime $database]}]
    if {$scratch} {
      close [file tempfile spef]
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      write_spef $spef
      puts "$stage: wires extracted"
    } else {
      puts "$stage: wires from $spef"
    }
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    if {$scratch} { file delete $spef }
  }
  default {
    error "no parasitics for stage $stage"
  }
}

# Worst slack and TNS of each clock and check at each corner. Every endpoint
# is searched once for each corner and delay, and each path is read before
# the next search frees it. Output delays count as setup and hold.
proc report_shift_slack {label} {
  foreach corner {slow fast} {
    set worst {}
    set total {}
    foreach delay {max min} {
      set ends [find_timing_paths -corner $corner -path_delay $delay \
                  -group_path_count 1000000 -endpoint_path_count 1]
      if {![llength $ends]} { error "no timed path at $corner, $delay delay" }
      foreach end $ends {
        set check [$end check_role]
        regexp {setup|hold|recovery|removal} $check check
        set clock [$end target_clk]
        set key [list [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}] $check]
        set slack [get_property $end slack]
        if {![dict exists $worst $key]} {
          dict set worst $key $slack
          dict set total $key 0.0
        }
        if {$slack < [dict get $worst $key]} { dict set worst $key $slack }
        if {$slack < 0} { dict set total $key [expr {[dict get $total $key] + $slack}] }
      }
    }

    set clocks {clk dram_clk}
    set checks {setup hold recovery removal}
    foreach key [dict keys $worst] {
      if {[lindex $key 0] ni $clocks} { lappend clocks [lindex $key 0] }
      if {[lindex $key 1] ni $checks} { lappend checks [lindex $key 1] }
    }
    foreach check $checks {
      foreach clock $clocks {
        set key [list $clock $check]
        if {[dict exists $worst $key]} {
          puts [format "%s: %s %s at %s, WNS %.3f ns, TNS %.3f ns" $label $clock $check $corner \
            [dict get $worst $key] [dict get $total $key]]
        } elseif {$clock in {clk dram_clk} && $check in {setup hold recovery removal}} {
          puts [format "%s: %s %s at %s, no timed path" $label $clock $check $corner]
        }
      }
    }
  }
}

report_shift_slack "$stage, shift"
report_checks -path_delay max -corner slow -group_path_count 1
report_checks -path_delay min -corner fast -group_path_count 1

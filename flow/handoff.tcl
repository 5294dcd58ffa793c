# Lichen-FSB hand-off parasitics, timing models and constraints of one database

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set database $::env(HANDOFF_DB)
set folder $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
file mkdir $folder
source flow/spef.tcl

# sign-off corners
# Standard-cell and SRAM Liberty of each corner, and the factor on the
# extracted capacitance (scale_spef in spef.tcl).
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

# modes, each SDC paired as sign-off reads it
set modes {
  func {constraints/test_off.sdc constraints/func.sdc}
  shift {constraints/test_shift.sdc constraints/shift.sdc}
}

proc read_corner {corner {scene ""}} {
  lassign [dict get $::corners $corner] cells macros
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  read_liberty {*}$option $::platform/lib/$cells.lib
  foreach master $::sram_masters {
    read_liberty {*}$option $::sram/lib/${master}_$macros.lib
  }
}

switch $step {
  parasitics {
    read_db $database

    lef_via_resistance $platform/lef/sg13g2_tech.lef

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
    set nominal $folder/lichen_fsb_nominal.spef
    write_spef $nominal

    # one copy a corner, each with its own capacitance unit
    dict for {corner values} $corners {
      scale_spef $nominal $folder/lichen_fsb_$corner.spef [lindex $values 2]
    }
    file delete $nominal
  }

  model {
    # Only this corner's Liberty is read. With several corners loaded, the
    # fast model gets the slow clock-to-output delays, which hide hold
    # misses at the top.
    set corner $::env(HANDOFF_CORNER)
    read_corner $corner
    read_db $database
    read_spef $folder/lichen_fsb_$corner.spef

    # functional constraints on the built tree, scan_en free as in the flow
    # The clock ports get no driving cell. The model would count its delay
    # into every arc from a clock, and the chip times its own clock driver.
    set clock_ports [get_ports {clk dram_clk}]
    rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_all
    proc ::sta::set_drive_cell_cmd {library cell port args} {
      if {$port ni $::clock_ports} { ::sta::set_drive_cell_all $library $cell $port {*}$args }
    }
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_case_analysis 0 [get_ports test_mode]
    set_propagated_clock [all_clocks]

    write_timing_model -library_name lichen_fsb_$corner -cell_name lichen_fsb $folder/lichen_fsb_$corner.lib
  }

  constraints {
    # All three corners are loaded, so that each port delay refers to the
    # register clock pin nearest the mean arrival at every corner.
    set mode $::env(HANDOFF_MODE)
    define_corners {*}[dict keys $corners]
    foreach corner [dict keys $corners] { read_corner $corner $corner }
    read_db $database
    foreach corner [dict keys $corners] {
      read_spef -corner $corner $folder/lichen_fsb_$corner.spef
    }

    set ::clock_tree_built 1
    foreach file [dict get $modes $mode] { read_sdc $file }
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $folder/lichen_fsb_$mode.sdc
  }

  default {
    error "unknown hand-off step $step"
  }
}

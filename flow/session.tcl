# Libraries, parasitics and constraints for the stages after synthesis

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}
set build build/flow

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
# flip-flop or a tie cell: that is how a synchronizer's first stage looks.
proc may_end {inst} {
  set net [[$inst findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_tie* $master]} { return 0 }
  }
  return 1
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

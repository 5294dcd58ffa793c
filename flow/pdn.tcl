# Lichen-FSB power grid

source flow/session.tcl
load_design floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The rails are tied straight to the TopMetal1 straps, the block's supply
# pins, with one cut a level at every crossing. A Metal5 strap along a rail
# reaches it through one via array for the whole overlap, which fed each such
# rail from a single point in run 022, so the core has none. The straps are
# centred on Metal2 tracks, where each stack and its min-area patches take one
# Metal2 and one Metal4 track. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 31.68 -offset 7.68 \
  -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 along part
# of their height, so Metal5 stripes 20 um apart cross every one of them.
define_pdn_grid -name sram -macro -cells $sram_masters -orient {R0 MX MY R180} -grid_over_boundary \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.04
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# upright macros
# An upright macro has its Metal4 supply bars lying east-west, so its
# Metal5 stripes run on top of them instead of across: VDD on the VDD! and
# VDDARRAY! bars, VSS on the VSS! bars half a pitch further. Each master has
# two groups of bars at a regular pitch, one either side of its middle.
foreach {master pitch groups} {
  RM_IHPSG13_2P_256x32_c2_bm_bist 17.68 {7.355 16 428.275 16}
  RM_IHPSG13_2P_256x16_c2_bm_bist 17.68 {7.355 8 286.835 8}
  RM_IHPSG13_1P_256x64_c2_bm_bist 11.24 {4.665 32 429.375 32}
} {
  define_pdn_grid -name upright_$master -macro -cells $master -orient {R90 MXR90 R270 MYR90} \
    -grid_over_boundary -voltage_domains CORE -halo {2 2 2 2}
  foreach {offset count} $groups {
    add_pdn_stripe -grid upright_$master -layer Metal5 -width 2.0 -pitch $pitch \
      -spacing [expr {$pitch / 2 - 2.0}] -offset $offset -number_of_straps $count -starts_with POWER
  }
  add_pdn_connect -grid upright_$master -layers {Metal4 Metal5}
  add_pdn_connect -grid upright_$master -layers {Metal5 TopMetal1}
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# two stacks on every rail
# A row segment narrower than two strap pitches and a strap width (65.6 um)
# may get a single stack of a net, which feeds it from one side only.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name {VDD VSS} {
  set rails {}
  set stacks {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "Metal1"} {
          lappend rails [list [$box xMin] $y [$box xMax]]
        }
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      if {[[$via getBottomLayer] getName] eq "Metal1"} {
        dict lappend stacks $y [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {![llength $rails]} { error "$name has no rails" }
  set counts {}
  set short {}
  foreach rail $rails {
    lassign $rail x0 y x1
    set count 0
    if {[dict exists $stacks $y]} {
      foreach x [dict get $stacks $y] {
        if {$x >= $x0 && $x <= $x1} { incr count }
      }
    }
    lappend counts $count
    if {$count < 2} {
      lappend short [format "(%.2f to %.2f, %.2f)" [expr {$x0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  puts [format "%s: %d rails, %d to %d stacks each" $name [llength $rails] \
    [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
  if {[llength $short]} {
    error "$name: [llength $short] rails with fewer than two stacks, first [lrange $short 0 4]"
  }
}

write_db $build/pdn.odb

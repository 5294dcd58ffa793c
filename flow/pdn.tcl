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
# Metal5 runs the same way as the rails, so each Metal5 strap is centred on
# a rail of its own net: VDD seven rows up, VSS three rows above it, both
# every 16 rows. Straps off the rails covered the stacks of the other net at
# the TopMetal1 crossings, which left bands of rails without vias (PDN-0179).
# The Metal1 to Metal5 connection is held to five cuts an overlap, because
# pdngen otherwise draws one via the length of the rail, a wall across
# Metal2 to Metal4. The TopMetal1 straps are the block's supply pins, and
# TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 60.48 -offset 26.46 -spacing 9.74 \
  -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 5
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 along part
# of their height, so Metal5 stripes 20 um apart cross every one of them.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary \
  -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.16 -offset 5.04
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb

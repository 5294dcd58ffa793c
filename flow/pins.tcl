# Pin regions by edge, taken from the macros and the keep-out as placed

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_microns [[find_macro RM_IHPSG13_1P_256x64_c2_bm_bist sb] getBBox]] - sb_bottom sb_right -
lassign [box_microns [[find_macro RM_IHPSG13_2P_256x32_c2_bm_bist wb0] getBBox]] - - - wb_top
lassign [box_microns [[find_macro RM_IHPSG13_2P_256x16_c2_bm_bist wb2] getBBox]] - - wb2_right -
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lassign [box_microns [$blockage getBBox]] keepout_left - - -
  }
}

# Cluster pins enter on Metal3 and Metal5 along the middle band, above the
# wb row, because the macro rows block Metal1 to Metal4 at the edges.
set_io_pin_constraint -pin_names [port_names {c0_* c1_*}] \
  -region left:[expr {$wb_top + 10}]-[expr {$sb_bottom - 10}]
set_io_pin_constraint -pin_names [port_names {c2_* c3_*}] \
  -region right:[expr {$wb_top + 10}]-[expr {$core_top - 10}]

# ACE-Lite east of sb, then clocks, resets and scan at the northeast corner
set_io_pin_constraint -pin_names [port_names io_*] \
  -region top:[expr {$sb_right + 20}]-[expr {$core_right - 200}]
set_io_pin_constraint -pin_names [port_names {clk rst_n scan_en test_mode scan_in* scan_out*}] \
  -region top:[expr {$core_right - 180}]-[expr {$core_right - 20}]

# DFI between wb2 and the keep-out, with its clock and reset at the east end
set_io_pin_constraint -pin_names [port_names dfi_*] \
  -region bottom:[expr {$wb2_right + 20}]-[expr {$keepout_left - 60}]
set_io_pin_constraint -pin_names [port_names {dram_clk dram_rst_n}] \
  -region bottom:[expr {$keepout_left - 50}]-[expr {$keepout_left - 20}]

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}

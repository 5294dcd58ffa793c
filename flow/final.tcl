# Lichen-FSB final database, DEF, netlists, parasitics and constraints

source flow/session.tcl
set ::clock_tree_built 1
load_design routed_setup_2

global_connect
write_db $build/final.odb
write_def $build/final.def

# netlists
# final.v leaves out the fill cells, final_pg.v keeps every cell with its
# supplies for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# parasitics
# final.spef is the nominal extraction, final_slow.spef and final_fast.spef
# its corner copies (read_extraction in session.tcl).
read_extraction final

# constraints as timed, with the reference pins of the built tree
write_sdc $build/final.sdc

report_slack "final"
report_hold_buffers "final"
report_design_area

# Breaks the keep-out: one standard cell is moved to the middle of the eFuse corner.
# CASE_DB=good.odb CASE_OUT=bad.odb openroad -exit tests/cases/final_keepout_cell.tcl

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set x [expr {round([$die xMin] + 0.875 * [$die dx])}]
set y [expr {round([$die yMin] + 0.10 * [$die dy])}]
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} break
}
$inst setLocation $x $y
puts "[$inst getName] moved to $x $y"

write_db $::env(CASE_OUT)

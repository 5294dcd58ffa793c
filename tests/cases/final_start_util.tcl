# Breaks the starting utilization: unplaced NAND cells of 3% of the core area are added to the floorplan.
# CASE_DB=floorplan.odb CASE_OUT=bad.odb openroad -exit tests/cases/final_start_util.tcl

read_db $::env(CASE_DB)
set block [ord::get_db_block]

set nand [[ord::get_db] findMaster sg13g2_nand2_1]
set count [expr {int(ceil(0.03 * [[$block getCoreArea] area] / ([$nand getWidth] * [$nand getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $nand start_case_$index
}
puts "$count sg13g2_nand2_1 added"

write_db $::env(CASE_OUT)

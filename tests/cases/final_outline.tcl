# Breaks the outline: the floorplan's die is made 10% wider, which gives an aspect of 1.31.
# CASE_DB=floorplan.odb CASE_OUT=bad.odb openroad -exit tests/cases/final_outline.tcl

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.1 * [$die dx])}] [$die yMax]
$block setDieArea $wider
puts "die now [$wider dx] x [$wider dy]"

write_db $::env(CASE_OUT)

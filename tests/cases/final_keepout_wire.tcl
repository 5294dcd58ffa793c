# Breaks the keep-out: a signal net gets a 20 um Metal2 wire and a Via1 inside the eFuse corner, beside a Metal3 fill shape.
# CASE_DB=good.odb CASE_OUT=bad.odb openroad -exit tests/cases/final_keepout_wire.tcl

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

set x [expr {round([$die xMin] + 0.875 * [$die dx])}]
set y [expr {round([$die yMin] + 0.10 * [$die dy])}]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} break
}

set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 20 * $dbu}]
$encoder addTechVia [$tech findVia Via1_XX]
$encoder end
puts "[$net getName]: Metal2 and Via1 at $x $y"

set fill_x [expr {$x + 10 * $dbu}]
odb::dbFill_create $block 0 0 [$tech findLayer Metal3] $fill_x $y [expr {$fill_x + 2 * $dbu}] [expr {$y + 2 * $dbu}]

write_db $::env(CASE_OUT)

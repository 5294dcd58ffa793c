# Breaks the hold-buffer share: unconnected delay cells named hold<N> add 10% of the standard-cell area (CASE_SHARE sets another share).
# CASE_DB=good.odb CASE_OUT=bad.odb openroad -exit tests/cases/final_hold_share.tcl

read_db $::env(CASE_DB)
set block [ord::get_db_block]
set share [expr {[info exists ::env(CASE_SHARE)] ? $::env(CASE_SHARE) : 10}]

set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}

set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set count [expr {int(ceil($area * $share / 100.0 / ([$delay getWidth] * [$delay getHeight])))}]
lassign [[lindex [$block getInsts] 0] getLocation] x y
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $delay hold[expr {900000 + $index}]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "$count sg13g2_dlygate4sd3_1 added, named hold900000 and up"

write_db $::env(CASE_OUT)

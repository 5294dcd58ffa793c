# Breaks clock skew: four delay cells are put in front of one leaf of the dram_clk tree, which makes its registers about 2.4 ns late at the slow corner.
# CASE_DB=good.odb CASE_OUT=bad.odb openroad -exit tests/cases/final_clock_skew.tcl

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# the first leaf of dram_clk
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_dram_clk* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} break
}
set leaf_buffer [$driver getInst]
set input [$leaf_buffer findITerm A]
set feed [$input getNet]
$input disconnect

set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set previous $feed
for {set index 0} {$index < 4} {incr index} {
  set inst [odb::dbInst_create $block $delay skew_case_$index]
  set output [odb::dbNet_create $block skew_case_$index]
  [$inst findITerm A] connect $previous
  [$inst findITerm X] connect $output
  $inst setLocation {*}[$leaf_buffer getLocation]
  $inst setPlacementStatus PLACED
  set previous $output
}
$input connect $previous
puts "four delay cells in front of [$leaf_buffer getName], which drives [$net getName]"

write_db $::env(CASE_OUT)

# Scan chains, stitched by location after the first global placement
# Chains 0 to 5 take the clk flip-flops and 6 and 7 the dram_clk ones, so no
# chain mixes clocks and none needs a lockup latch. execute_dft_plan was not
# used because it made twelve chains here and may end one on a synchronizer.

set block [ord::get_db_block]
set row_pitch [expr {round(3.78 * [[ord::get_db_tech] getDbUnitsPerMicron])}]

set domains [dict create clk {} dram_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    error "scan flip-flop [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
}

# Snake order through bands of five rows, west to east, then back.
proc snake_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {$y / ($::row_pitch * 5)}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

proc stitch {flops first count} {
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  set keyed [lmap inst $flops {list {*}[snake_key $inst] $inst}]
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set ordered [lmap entry $keyed {lindex $entry 2}]
  set size [expr {int(ceil([llength $ordered] / double($count)))}]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
      if {[may_end [lindex $chain $last]]} break
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    set number [expr {$first + $index}]
    set previous [[$block findBTerm "scan_in\[$number\]"] getNet]
    foreach inst $chain {
      [$inst findITerm SCE] connect $scan_en
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
    }
    set port [$block findBTerm "scan_out\[$number\]"]
    $port disconnect
    $port connect $previous
    puts "scan chain $number: [llength $chain] flip-flops, ends at [[lindex $chain end] getName]"
  }
}

stitch [dict get $domains clk] 0 6
stitch [dict get $domains dram_clk] 6 2

# The tie cell that held the scan outputs low may now drive nothing.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

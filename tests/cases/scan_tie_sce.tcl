# Breaks scan chain 3: one flip-flop in its middle gets SCE from a tie-low cell, so it loads D instead of shifting.
# CASE_DB=good.odb CASE_OUT=bad.odb openroad -exit tests/cases/scan_tie_sce.tcl

read_db $::env(CASE_DB)
set block [ord::get_db_block]

# middle of chain 3
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set chain {}
while {[llength $chain] < 2000} {
  set next NULL
  set nets [list $net]
  while {$next eq "NULL" && [llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next $inst
        break
      }
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm X] getNet] }
    }
  }
  if {$next eq "NULL"} break
  lappend chain $next
  set net [[$next findITerm Q] getNet]
}
set victim [lindex $chain [expr {[llength $chain] / 2}]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L_LO] connect $low
$tie setLocation {*}[$victim getLocation]
$tie setPlacementStatus PLACED
[$victim findITerm SCE] disconnect
[$victim findITerm SCE] connect $low
puts "SCE of [$victim getName], flip-flop [expr {[llength $chain] / 2 + 1}] of [llength $chain] in chain 3, tied low"

write_db $::env(CASE_OUT)

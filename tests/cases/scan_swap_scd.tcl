# Breaks scan chains 1 and 2: the SCD inputs of the fifth flip-flop of each are swapped, so each chain runs on into the other.
# CASE_DB=good.odb CASE_OUT=bad.odb openroad -exit tests/cases/scan_swap_scd.tcl

read_db $::env(CASE_DB)
set block [ord::get_db_block]

proc fifth_flop {number} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$number\]"] getNet]
  for {set index 0} {$index < 5} {incr index} {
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
    if {$next eq "NULL"} { error "chain $number has fewer than five flip-flops" }
    set flop $next
    set net [[$flop findITerm Q] getNet]
  }
  return $flop
}

set first [fifth_flop 1]
set second [fifth_flop 2]
set first_net [[$first findITerm SCD] getNet]
set second_net [[$second findITerm SCD] getNet]
[$first findITerm SCD] disconnect
[$second findITerm SCD] disconnect
[$first findITerm SCD] connect $second_net
[$second findITerm SCD] connect $first_net
puts "SCD of [$first getName] and [$second getName] swapped"

write_db $::env(CASE_OUT)

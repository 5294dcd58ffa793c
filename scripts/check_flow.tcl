# Holds a placed database to what CI needs before routing: every constraint
# matches, every endpoint is constrained, the macros are legal and every
# supply pin is connected. The cells' own legality is checked where they are
# legalized, in place.tcl.
# MODE=func|shift openroad -exit scripts/check_flow.tcl (CHECK_DB overrides the database)

source flow/session.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc [dict get {func {test_off func} shift {test_shift shift}} $mode]
read_db $database

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc check {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

# constraints
sta::redirect_string_begin
foreach file $sdc {
  read_sdc constraints/$file.sdc
}
set messages [sta::redirect_string_end]
puts $messages
set unmatched [regexp -all -inline -line {^.*(STA-0366|STA-0138|STA-0391|not found).*$} $messages]
check [expr {[llength $unmatched] == 0}] "$mode: every constraint matches ([llength $unmatched] do not)"

source $platform/setRC.tcl
estimate_parasitics -placement
# OpenSTA lists an endpoint that only a set_max_delay reaches (a chain head
# behind scan_in, say) as unconstrained, so each one listed is looked up.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
set loose {}
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line - name]} continue
  set object [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  set paths [find_timing_paths -to $object -corner slow -path_delay max]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF"} { lappend loose $name }
}
set others [regexp -all -inline -line {^Warning: .*(clock|loop|generated).*$} $report]
puts $report
check [expr {[llength $loose] == 0 && [llength $others] == 0}] \
  "$mode: every endpoint constrained ([llength $loose] not: [lrange $loose 0 4]) [join $others]"

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
  check [expr {$x % $grid == 0 && $y % $grid == 0}] "$name on the manufacturing grid"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name inside the core"
  foreach other $macros {
    set obox [$other getBBox]
    set apart [expr {[$box xMax] <= [$obox xMin] || [$obox xMax] <= [$box xMin] || [$box yMax] <= [$obox yMin] || [$obox yMax] <= [$box yMin]}]
    check $apart "$name clear of [$other getName]"
  }
  lappend macros $inst
}

# supplies
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $loose] == 0}] "every supply pin on its net ([llength $loose] not: [lrange $loose 0 4])"
foreach net {VDD VSS} {
  set broken [catch {check_power_grid -net $net} message]
  check [expr {!$broken}] "$net grid connected $message"
}

puts "$failures failed"
if {$failures} { exit 1 }

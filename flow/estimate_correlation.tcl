# Lichen-FSB placement estimates against the extraction of the final database
#
#   openroad -threads 2 -no_init -exit flow/estimate_correlation.tcl
#
# Reads build/flow/final.odb and its slow-corner SPEF. CORRELATION_FACTOR
# (default 1.117) is the extra layer capacitance of the third estimate.

source flow/session.tcl
set ::clock_tree_built 1
load_design final
read_spef -corner slow $build/final_slow.spef

# worst path of the extraction
set path [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
set pins {}
foreach point [get_property $path points] {
  lappend pins [get_full_name [get_property $point pin]]
}
set through {}
foreach pin [lrange $pins 1 end-1] { lappend through -through [get_pins $pin] }
proc path_slack {} {
  set found [find_timing_paths -path_delay max -corner slow -from [get_pins [lindex $::pins 0]] \
    {*}$::through -to [get_pins [lindex $::pins end]]]
  return [get_property [lindex $found 0] slack]
}
# report_net gives a net's wire capacitance as min-max where the two
# differ and as one value where they are equal; anything else stops the
# script.
proc wire_cap {net} {
  sta::redirect_string_begin
  report_net -corner slow -digits 6 [get_full_name $net]
  set text [sta::redirect_string_end]
  set number {[0-9]*\.?[0-9]+(?:[eE][+-]?[0-9]+)?}
  if {![regexp {Wire capacitance:\s+(\S+)} $text -> token]} {
    error "no wire capacitance for [get_full_name $net]: $text"
  }
  if {[regexp "^($number)-($number)\$" $token -> low high]} { return $high }
  if {[regexp "^($number)\$" $token -> value]} { return $value }
  error "wire capacitance of [get_full_name $net] not parsed: $token"
}

# every 25th signal net
set sample {}
set index 0
foreach net [get_nets -hierarchical *] {
  incr index
  if {$index % 25 || [get_full_name $net] in {VDD VSS}} continue
  lappend sample $net
}
set extracted [lmap net $sample {wire_cap $net}]
set results [list [list "extraction (final_slow.spef)" [path_slack] [worst_slack clk slow max] {}]]

# estimates
# A placement estimate replaces the SPEF's parasitics on every net.
proc estimate {label} {
  estimate_parasitics -placement
  lappend ::results [list $label [path_slack] [worst_slack clk slow max] [lmap net $::sample {wire_cap $net}]]
}
source $platform/setRC.tcl
estimate "placement estimate, nominal layer RC"
corner_layer_rc $platform/setRC.tcl $platform/lef/sg13g2_tech.lef
estimate "placement estimate, corner factors"

set factor 1.117
if {[info exists ::env(CORRELATION_FACTOR)]} { set factor $::env(CORRELATION_FACTOR) }
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
    set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * 1.12 * $factor}] -corner slow
  } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind ohms farads]} {
    set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * 1.12 * $factor}] -corner slow
  }
}
close $file
estimate "placement estimate, corner factors x$factor"
# The same factor on the signal wires alone, the clock wires at the corner
# factors: the estimate lengthens the clock nets already.
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^set_wire_rc -clock -resistance (\S+) -capacitance (\S+)} $line -> ohms farads]} {
    set_wire_rc -clock -resistance $ohms -capacitance [expr {$farads * 1.12}] -corner slow
  }
}
close $file
estimate "placement estimate, signal wires x$factor"

# report
puts "worst path of the extraction: [lindex $pins 0] to [lindex $pins end]"
puts [format "%-48s %10s %10s %10s" parasitics "path (ns)" "WNS (ns)" "C ratio"]
foreach result $results {
  lassign $result label slack worst estimated
  set ratio ""
  if {[llength $estimated]} {
    set sum_extracted 0.0
    set sum_estimated 0.0
    set nets 0
    foreach cap $extracted estimate $estimated {
      if {$estimate <= 0} continue
      set sum_extracted [expr {$sum_extracted + $cap}]
      set sum_estimated [expr {$sum_estimated + $estimate}]
      incr nets
    }
    set ratio [format %.3f [expr {$sum_extracted / $sum_estimated}]]
  }
  puts [format "%-48s %10.3f %10.3f %10s" $label $slack $worst $ratio]
}
puts "C ratio: extracted over estimated wire capacitance, $nets of [llength $sample] sampled nets with an estimate"

# Lichen-FSB kit-update ECO: the detailed wire length of every signal net of
# one database (WIRES_DB) into WIRES_OUT, one line per net with its name,
# its wire in microns and its count of antenna diode pins, for
# eco/kept_wires.py. A net without a detailed wire is left out, and with
# WIRES_TRUNKS=1 so is every net without a non-default rule.

read_db $::env(WIRES_DB)
set out $::env(WIRES_OUT)
set lengths $out.grt
grt::create_wl_report_file $lengths 0
set trunks_only [expr {[info exists ::env(WIRES_TRUNKS)] && $::env(WIRES_TRUNKS)}]
set diodes {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {$trunks_only && [$net getNonDefaultRule] eq "NULL"} continue
  grt::report_net_wire_length $net 0 1 0 $lengths
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { incr count }
  }
  dict set diodes [$net getName] $count
}
# the router's report: a header, then "drt: NET LENGTH PINS"
set file [open $lengths]
gets $file
set written 0
set result [open $out w]
while {[gets $file line] >= 0} {
  # split on blanks, not read as a Tcl list, so that escaped names stay
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 4 || [lindex $fields 0] ne "drt:" || ![string is double -strict [lindex $fields 2]]} {
    error "unparsed line in the wire length report: $line"
  }
  set name [lindex $fields 1]
  if {![dict exists $diodes $name]} { error "net of the wire length report not in the database: $name" }
  puts $result "$name [lindex $fields 2] [dict get $diodes $name]"
  incr written
}
close $file
close $result
file delete $lengths
if {$written != [dict size $diodes]} {
  error "wire length report has $written nets of [dict size $diodes]"
}
puts "$written nets with a detailed wire written to $out"
exit

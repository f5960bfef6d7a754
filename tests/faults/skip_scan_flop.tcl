# Deliberate test bug: skip one scan flop
# The third flop of chain 0 takes its scan input from the net that feeds the second, so the
# chain is one flop short and every bit behind it arrives a cycle early.

set results [lindex $argv 0]
set netlist_path $results/6_final.v
puts "skip_scan_flop: reading $results/scan_chains.txt"

# Find the second and third flops of chain 0
set handle [open $results/scan_chains.txt]
set members {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^0 ([0-9]+) (\S+)} $line -> order name]} {
    dict set members $order $name
  }
}
close $handle
set skipped [dict get $members 1]
set patched [dict get $members 2]

# Take the scan input net of a flop
proc scan_input {text name} {
  set start [string first "\\$name " $text]
  if {$start < 0} {
    error "no instance $name"
  }
  set end [string first ";" $text $start]
  if {![regexp -indices -start $start {\.SCD\((\\\S+ |[^\s)]+)\s*\)} $text -> span] || [lindex $span 1] > $end} {
    error "no SCD pin on $name"
  }
  return $span
}

puts "skip_scan_flop: reading $netlist_path"
set handle [open $netlist_path]
set text [read $handle]
close $handle

# Bypass the skipped flop
set net [string range $text {*}[scan_input $text $skipped]]
set span [scan_input $text $patched]
puts "skip_scan_flop: $patched/SCD now on [string trim $net], past $skipped"
set text [string replace $text {*}$span $net]

set handle [open $netlist_path w]
puts -nonewline $handle $text
close $handle

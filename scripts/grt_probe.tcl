# Global-route probe of a placement
#
# Judges a placement's routability before the clock tree: reads PROBE_DB, reserves
# PROBE_ADJUST (four fractions, met1 to met4) of each layer's tracks, routes every net
# on met1 to met4 and writes the overflowing gcells to PROBE_REPORT. It prints the
# router's usage table and a 10 x 10 grid of overflowing gcell counts over the core,
# and exits non-zero when overflow remains, so that a probe of an unroutable
# placement fails. Placement need not be legal: the router reads pin positions only.
# With PROBE_SKIP_PINS set, nets of more pins than that (the unbuilt clock nets) are left
# out, so that a placed database before the tree stage can be judged.
#
#   PROBE_DB=build/.../3_3_place_gp.odb PROBE_ADJUST="0.45 0.35 0.1 0.1" \
#   PROBE_REPORT=/tmp/probe.rpt openroad -no_init -no_splash -exit -threads 4 scripts/grt_probe.tcl

foreach name {PROBE_DB PROBE_ADJUST PROBE_REPORT} {
  if {![info exists ::env($name)]} {
    puts stderr "grt_probe: $name is not set"
    exit 2
  }
}
if {[llength $::env(PROBE_ADJUST)] != 4} {
  puts stderr "grt_probe: PROBE_ADJUST needs four values, met1 to met4"
  exit 2
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]

# Leave out nets above PROBE_SKIP_PINS pins, such as clock nets before the tree stage
if {[info exists ::env(PROBE_SKIP_PINS)]} {
  set skipped 0
  foreach net [$block getNets] {
    if {[llength [$net getITerms]] > $::env(PROBE_SKIP_PINS)} {
      $net setSpecial
      incr skipped
    }
  }
  puts "grt_probe: $skipped nets of over $::env(PROBE_SKIP_PINS) pins left out"
}

foreach layer {met1 met2 met3 met4} adjust $::env(PROBE_ADJUST) {
  set_global_routing_layer_adjustment $layer $adjust
}
set_routing_layers -signal met1-met4 -clock met1-met4
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(PROBE_REPORT)

# Map the overflow over the core
# The report is a marker database in which each marker is one overflowing gcell, given
# by its box in microns. A count of zero is taken only from a report that was written.
if {![file exists $::env(PROBE_REPORT)]} {
  puts stderr "grt_probe: no congestion report at $::env(PROBE_REPORT)"
  exit 1
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set x0 [expr {double([$core xMin]) / $dbu}]
set y0 [expr {double([$core yMin]) / $dbu}]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set grid [lrepeat 10 [lrepeat 10 0]]
set total 0
set markers 0
set stream [open $::env(PROBE_REPORT)]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
      $line -> xa ya xb yb]} {
    set column [expr {min(9, max(0, int(10 * (($xa + $xb) / 2 - $x0) / $width)))}]
    set row [expr {min(9, max(0, int(10 * (($ya + $yb) / 2 - $y0) / $height)))}]
    lset grid $row $column [expr {[lindex $grid $row $column] + 1}]
    incr total
  }
}
close $stream
if {$markers != $total} {
  puts stderr "grt_probe: $markers markers but $total boxes read in $::env(PROBE_REPORT)"
  exit 1
}
puts "grt_probe: overflowing gcells by tenth of the core (north row first)"
for {set row 9} {$row >= 0} {incr row -1} {
  puts [format "grt_probe: %s" [join [lmap value [lindex $grid $row] {format %6d $value}] ""]]
}
puts "grt_probe: $total overflowing gcells in $::env(PROBE_REPORT)"
if {$total > 0} {
  exit 1
}

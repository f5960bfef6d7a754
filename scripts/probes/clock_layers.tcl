# Probe: wire length by layer on the clock nets of a routed database
# Nets of signal type CLOCK whose loads are all clock buffers, delay cells or clock gates
# count as upper tree nets, the rest as leaf nets. Prints the totals by layer (um) and
# each upper net with its length and layers, longest first.
# Usage: PROBE_DB=<odb> openroad -no_init -no_splash -exit -threads 1 scripts/probes/clock_layers.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set tot_upper {}; set tot_leaf {}
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set bufs 0; set sinks 0
  foreach it [$net getITerms] {
    if {[$it isInputSignal] || [$it isClocked]} {
      set m [[$it getInst] getMaster]
      if {[string match *clkbuf* [$m getName]] || [string match *clkdly* [$m getName]] || [string match *dlymetal* [$m getName]] || [string match *dlclkp* [$m getName]]} { incr bufs } else { incr sinks }
    }
  }
  set per {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""; set px ""; set py ""
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]; set px ""; set py ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$px ne ""} { dict incr per $layer [expr {abs($x-$px)+abs($y-$py)}] }
      set px $x; set py $y
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    }
  }
  set kind [expr {$bufs > 0 && $sinks == 0 ? "upper" : "leaf"}]
  set len 0
  dict for {l v} $per { set len [expr {$len + $v}]; if {$kind eq "upper"} {dict incr tot_upper $l $v} else {dict incr tot_leaf $l $v} }
  if {$kind eq "upper"} { lappend rows [list [$net getName] [expr {$len/1000.0}] $per] }
}
puts "upper: [dict map {l v} $tot_upper {expr {$v/1000}}]"
puts "leaf:  [dict map {l v} $tot_leaf {expr {$v/1000}}]"
foreach r [lsort -real -decreasing -index 1 $rows] { puts [format "U %-50s %7.0f %s" [lindex $r 0] [lindex $r 1] [dict map {l v} [lindex $r 2] {expr {$v/1000}}]] }

# Clock ECO detailed route

foreach name {ROUTE_DB ROUTE_RETRY_DB ROUTE_HELD ECO_OUTPUT} {
  if {![info exists ::env($name)]} {
    puts "Clock ECO route: set $name"
    exit 2
  }
}
set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set_thread_count $threads
puts "Clock ECO route: reading $::env(ROUTE_DB)"
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set output_dir [file dirname $::env(ECO_OUTPUT)]
source $::env(ROUTE_HELD)

# Route, or hand a pin without an access point to a new session
# The hook writes the round's edited block with its incremental global route (ROUTE_DB)
# and starts this script in a session of its own. On DRT-1231 the wires of the nets on
# the named pins are taken off, the block is written to ROUTE_RETRY_DB and the session
# ends with exit status 3, so that the hook starts the route again from that block. On
# the first round on 7f86f95's ECO database a retry inside the session that had stopped
# kept 516 shorts and spacing faults between rerouted clock nets and signal wires through
# 40 iterations, and the same retry in a new session ended with no violation after five
# (runs/clean_6b12823.rst). ROUTE_HELD sets held_cells and held_nets, which the hook
# released and which keep dont_touch again once routed.
proc route_round {output_dir} {
  set log $output_dir/clock_eco_drt.log
  file delete $log
  if {![catch {tee -file $log [list detailed_route -output_drc $output_dir/clock_eco_drc.rpt \
      -droute_end_iter 40 -verbose 1]} message]} {
    return
  }
  set file [open $log]
  set text [read $file]
  close $file
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![string match *DRT-1231* $message] || ![llength $pins]} {
    error "Clock ECO route: detailed route stopped: $message"
  }
  set block [ord::get_db_block]
  set cleared 0
  foreach {match pin} $pins {
    # Names in the log are those of the database, escaped brackets included
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "Clock ECO route: no cell for pin $pin without an access point"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "Clock ECO route: no net on pin $pin without an access point"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  write_db $::env(ROUTE_RETRY_DB)
  puts "Clock ECO route: [expr {[llength $pins] / 2}] pins without an access point, wires of\
    $cleared nets taken off, $::env(ROUTE_RETRY_DB) written for a new session"
  exit 3
}

file delete $output_dir/clock_eco_drc.rpt
route_round $output_dir

# Repair antennas on the rerouted nets
# Rerouted long clock nets can break the antenna rules again (3 nets in the first round on
# pB2), so diodes go in and the router runs again, up to three times.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -allow_congestion
  route_round $output_dir
}
puts "Clock ECO route: [check_antennas] nets break the antenna rules after rerouting"

# Stop on violations that the router left
set left 0
if {[file exists $output_dir/clock_eco_drc.rpt]} {
  set file [open $output_dir/clock_eco_drc.rpt]
  set left [regexp -all {violation type} [read $file]]
  close $file
}
puts "Clock ECO route: $left routing violations left"
if {$left > 0} {
  puts "Clock ECO route: $left routing violations left ($output_dir/clock_eco_drc.rpt)"
  exit 1
}

# Fill and write the database
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
foreach name $held_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
write_db $::env(ECO_OUTPUT)
puts "Clock ECO route: wrote $::env(ECO_OUTPUT)"

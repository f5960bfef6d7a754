# Repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Keep the platform's excluded cells out of the repair
# Without this the resizer took a probe_p_8, whose output pin lies on met5, as a buffer
# (GRT-0029).
set_dont_use $::env(DONT_USE_CELLS)

# Summarize timing and slew
# Failing endpoints are grouped by unit, with the hierarchy's first two levels as the name.
proc report_eco_state {title} {
  puts "ECO: $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  set worst [dict create]
  set count [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set parts [split [get_full_name [$path pin]] "/."]
    set unit [lindex $parts 0]
    if {[string match "u_*" [lindex $parts 1]]} {
      set unit "$unit.[lindex $parts 1]"
    }
    if {![dict exists $worst $unit] || [$path slack] < [dict get $worst $unit]} {
      dict set worst $unit [$path slack]
    }
    dict incr count $unit
  }
  foreach unit [lsort [dict keys $worst]] {
    puts [format "ECO: unit %-34s %6d failing endpoints, worst %8.3f ns" $unit [dict get $count $unit] \
      [expr {[dict get $worst $unit] * 1e9}]]
  }
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_$title.rpt
  set slew_pins 0
  set file [open $::env(REPORTS_DIR)/eco_$title.rpt]
  while {[gets $file line] >= 0} {
    if {[string match "*VIOLATED*" $line]} {
      incr slew_pins
    }
  }
  close $file
  puts "ECO: $title, $slew_pins slew and capacitance violations (eco_$title.rpt)"
}

# Extract the routed wires
# The flow's extraction rules give slack within about 50 ps of sign-off's on this kit.
# Placement estimates go in first and the extracted wires over them, so that a net that
# the repair changes gets an estimate. Without one the resizer fell back to wire-load
# models, which put 36 ns on a reset net of 5,300 pins and sent setup repair after it.
# The extraction runs in a session of its own: wires that a session had extracted
# stopped the detailed router with DRT-1010 (non-orthogonal met1 to met3 segments on nets
# that no edit touched) on pB2e, c2g and in the clock ECO of c2i.
proc extract_apart {db spef} {
  set script [file rootname $spef]_extract.tcl
  set file [open $script w]
  puts $file "read_db {$db}"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file {$::env(RCX_RULES)}"
  puts $file "write_spef {$spef}"
  close $file
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
}
extract_apart $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco_input.spef
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/5_4_eco_input.spef
report_eco_state before

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Record every net's pin count
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Take the fill out before the repair
remove_fillers

# Buffer scan_mode
# Its port net runs from the south edge to the reset bypasses, and the resizer skips a net
# under case analysis. The case is lifted while slew and capacitance are repaired.
unset_case_analysis [get_ports scan_mode]
set gates [get_cells {u_cg_shadow.u_gate u_cg_main.u_gate u_cg_buffer.u_gate u_cg_predictor.u_gate}]
unset_dont_touch $gates
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_dont_touch $gates
set_case_analysis 0 [get_ports scan_mode]

# Repair setup, then hold
repair_timing -setup -setup_margin 0.05 -repair_tns 20 -max_iterations 400 -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Repair slew and capacitance again
# Setup repair removes buffers. On c2f it took out u_main/load_slew2485, which the flow
# had put behind u_main/_82492_ (nor2_4), and the gate then drove 284 um of wire to four
# loads at 0.905 ns, the worst slew of the sign-off run. The scan_mode net keeps its case
# analysis here, since nothing above removes its buffers.
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Legalize only the new and changed cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] new or changed cells"

# Legalize and route globally inside an incremental route
# The incremental route starts from the guides of the flow's own global route, which had
# no overflow. A whole new global route of pB2's repaired database left 102 overflowing
# gcells at the south SRAM row's edge, and the detailed router then refused the congested
# guides once antenna repair had rerouted them (DRT-0352). The repair itself runs before
# the incremental route, because inside it repair_timing stopped on GRT-0703.
global_route -start_incremental
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Give the router every net that the repair made or changed as a new net
# The incremental route reroutes a dirty net only when its pins have moved since the route
# began. Nets that the repair made before it began, on cells that legalization left in
# place, therefore kept no guide, and the detailed router skips a net without one: on
# c2's database (c2e) 275 such nets had no wire, and reconnecting one of their pins did
# not change that. A net that is destroyed and made again under its own name is routed
# as new. Ports' nets, clock nets and nets with a routing rule are left as they are and
# are caught by the check that follows.
set remake {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK" ||
      [$net getNonDefaultRule] ne "NULL" || [$net isDoNotTouch]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set remake $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![llength [$net getBTerms]] &&
        [$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL" && ![$net isDoNotTouch]} {
      dict set remake [$net getName] $net
    }
  }
}
# A held cell, such as a regional clock gate, is released while its pin is reconnected
# (ODB-0370) and held again after.
dict for {name net} $remake {
  set iterms [$net getITerms]
  set type [$net getSigType]
  set held {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
puts "ECO: [dict size $remake] nets made again for the incremental route"
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Stop on a net without a guide
proc unguided_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        ![llength [$net getGuides]]} {
      lappend names [$net getName]
    }
  }
  return $names
}
set unguided [unguided_nets $block]
if {[llength $unguided]} {
  error "ECO: [llength $unguided] signal nets have no guide after the incremental route, such as [lrange $unguided 0 4]"
}
puts "ECO: every signal net has a guide"

# Drop every signal wire
# Rerouting only the nets of changed cells failed three times: on pB2 and c2g with
# DRT-1010 on kept wires that the session had extracted, and on c2j, with the extraction
# apart, with DRT-0206 (checkConnectivity: 13 kept nets with a pin not visited) after
# three routing iterations that counted 62,437, 30,836 and 28,336 violations against a
# whole reroute's 74,658, 38,960 and 35,101 (runs/closure_d.rst). Every signal net is
# therefore routed again in detail on its guides.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: wires of $destroyed nets removed for rerouting"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb

# Route every net in detail
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# Route the nets that still carry violations again
# On pB2's database the rounds above left 13 met1 shorts of one net (net20900) with SRAM
# bank 1's obstruction. Each net named in the router's report loses its wire and is
# routed again, twice at most.
proc violation_nets {report} {
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    foreach token [regexp -all -inline {net:\S+} $line] {
      lappend names [string map {\\ ""} [string range $token 4 end]]
    }
  }
  close $file
  return [lsort -unique $names]
}
for {set round 0} {$round < 2} {incr round} {
  set names [violation_nets $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  puts "ECO: [llength $names] nets with routing violations"
  if {![llength $names]} {
    break
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Stop on a net that the router left without a wire
# On c2's database (c2e) the router reported no violation but left 275 new nets of the
# repair without a wire, which sign-off found as opens. The stage now fails instead of
# handing such a database on.
set unwired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired]} {
  error "ECO: [llength $unwired] signal nets have no wire after routing, such as [lrange $unwired 0 4]"
}

# Fill and reconnect
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Measure the result
extract_apart $::env(RESULTS_DIR)/5_4_eco.odb $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
report_eco_state after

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

# Hold every cell that the repair left alone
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

# Legalize the new and changed cells
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Route the whole block again, as the route stage does
# The stage used to route the repaired nets in an incremental global route of this
# session, which kept the flow's guides for the other nets and ran without the route
# stage's layer adjustments (they live in the global-route hook, not in the database).
# Its detailed route then started from 74,658 violations and took 29 iterations and
# three antenna rounds: 68 min for the route and about 40 min for each antenna round at
# 12 threads in the clean run of dcfc898, where the route stage itself, on the guides of
# a global route with the adjustments, started from 45,276 violations and ended with its
# antenna rounds in 30 min at 8 threads (c2, 5_2_route.log). Keeping the unchanged wires
# did not help (c2j: 62,437 violations first, then DRT-0206; runs/closure_d.rst).
# Every signal wire is therefore dropped and the block is routed with the route stage's
# settings: the hook's layer adjustments, the flow's global-route arguments, its
# detailed-route arguments and its antenna rounds.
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
source $::env(FLOW_HOOKS)/global_route.tcl
pin_access

# Allow a few congested gcells, and stop on more
# On c2's repaired block (c2m) the whole route ended with two overflowing gcells, both on
# the south SRAM row's top edge where a vertical edge has no capacity (one a repair
# buffer's net), which the router's first passes can resolve. More than a handful would
# mean that the repair crowded a region, and the stage stops.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
set file [open $::env(REPORTS_DIR)/congestion_eco.rpt]
set congested [regexp -all {violation type} [read $file]]
close $file
puts "ECO: $congested congested gcells after the global route"
if {$congested > 10} {
  error "ECO: $congested congested gcells after the global route (congestion_eco.rpt)"
}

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
  error "ECO: [llength $unguided] signal nets have no guide after the global route, such as [lrange $unguided 0 4]"
}
puts "ECO: every signal net has a guide"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb

# Route every net in detail, then repair antennas as the route stage does
# The antenna repair reroutes its nets globally, and without -allow_congestion it marks
# the guides through the congested gcells above, which the detailed router then refuses:
# c2m stopped so (DRT-0352) after its first detailed route had ended with 0 violations.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
  incr rounds
}
puts "ECO: $rounds antenna rounds"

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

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

# Extract the routed wires at each corner with the sign-off rules
# Each analysis corner gets the rules that sign-off uses there: the kit's maximum rules at
# the slow corner and its minimum rules at the fast one, with the same cut resistances.
# The stage used the flow's single rule file for both, and on release 1.0 it counted 615
# slew and capacitance misses after its route where sign-off, at ss with the maximum
# rules, counted 848; half of sign-off's slew misses there were within 52 ps of the limit.
# Placement estimates go in first and the extracted wires over them, so that a net that
# the repair changes gets an estimate. Without one the resizer fell back to wire-load
# models, which put 36 ns on a reset net of 5,300 pins and sent setup repair after it.
# The extraction runs in a session of its own: wires that a session had extracted
# stopped the detailed router with DRT-1010 (non-orthogonal met1 to met3 segments on nets
# that no edit touched) on pB2e, c2g and in the clock ECO of c2i.
set rule_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules [dict create slow $rule_dir/rules.openrcx.sky130A.max.calibre \
  fast $rule_dir/rules.openrcx.sky130A.min.calibre]
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
proc extract_apart {db spef rules cut_ohms} {
  set script [file rootname $spef]_extract.tcl
  set file [open $script w]
  puts $file "read_db {$db}"
  puts $file "foreach {layer ohms} {$cut_ohms} { \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms }"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file {$rules}"
  puts $file "write_spef {$spef}"
  close $file
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
}
proc read_corner_wires {db stem} {
  dict for {corner rules} $::corner_rules {
    set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    extract_apart $db $spef $rules $::cut_ohms
    read_spef -corner $corner $spef
  }
}
estimate_parasitics -placement
read_corner_wires $::env(RESULTS_DIR)/5_3_fillcell.odb 5_4_eco_input
report_eco_state before

# Record every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Take the fill out before the repair
remove_fillers

# Keep each SRAM port-0 net direct between its pin and its register
# The placement hook puts every port-0 register beside its SRAM pin (macro_registers.tcl),
# and on release 1.0's routed block each of them stood within 23 um of its pin. The
# global routes of these nets leave the crowded pin rows along the SRAM edges, so the
# repair on global routes counted them over the 27.56 fF output limit of dout0 and
# buffered them; the legalizer then found room for the buffers only 100 to 200 um away,
# so the next round saw the new wires over the limit and put further buffers in front.
# On run e1 the dout0 nets carried 233 such buffers (50 before the stage), up to 22 on
# one net: g_bank[6] dout0[23], 10.8 um from its register, ran through 22 buffers and
# about 1,500 um of wire to the worst read path of sign-off (-2.018 ns at ss), and the
# first buffer of g_bank[5] dout0[28] loaded the pin with 35.3 fF. Only a chain whose nets
# each join two signal pins qualifies, so an input register whose output also feeds the
# scan chain is left alone (on release 1.0's routed block the 224 dout0 nets with a
# register behind them qualified, with 50 buffers, and no input net). Only buf and clkbuf
# cells are removed, so that a delay cell put in for hold stays, and the direct net is
# held against every repair of the stage with dont_touch. Sign-off judges the routed net.
proc sram_port_chain {pin} {
  set iterm $pin
  set chain {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    # The net joins exactly two signal pins, apart from antenna diodes
    set next {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq [$iterm getInst] ||
          [[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      lappend next $other
    }
    if {[llength $next] != 1 || [llength [$net getBTerms]] ||
        [$iterm isOutputSignal] == [[lindex $next 0] isOutputSignal]} {
      return {}
    }
    set arrived [lindex $next 0]
    set cell [$arrived getInst]
    if {[[$cell getMaster] isSequential]} {
      return [list $cell $chain]
    }
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$cell getMaster] getName]] || [$cell isDoNotTouch]} {
      return {}
    }
    lappend chain $cell
    foreach term [$cell getITerms] {
      if {([$term isInputSignal] && [$arrived isOutputSignal]) ||
          ([$term isOutputSignal] && [$arrived isInputSignal])} {
        set iterm $term
      }
    }
  }
  return {}
}
set sram_reach [expr {40 * [$block getDbUnitsPerMicron]}]
set sram_pins {}
set sram_buffers {}
set sram_far 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    if {![regexp {^(addr0|din0|csb0|web0|dout0)} [[$pin getMTerm] getName]]} {
      continue
    }
    set found [sram_port_chain $pin]
    if {![llength $found]} {
      continue
    }
    lassign $found register chain
    set box [$pin getBBox]
    lassign [$register getLocation] x y
    set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$distance > $sram_reach} {
      incr sram_far
      continue
    }
    lappend sram_pins $pin
    lappend sram_buffers {*}[lmap cell $chain {$cell getName}]
  }
}
# remove_buffers removes every buffer of the block when its argument matches nothing, and
# it did so when given the cells as one list (20,078 buffers on a first try of this
# stage), so it gets the names as separate arguments, and the stage stops unless exactly
# these cells went.
if {[llength $sram_buffers]} {
  set cells_before [llength [$block getInsts]]
  remove_buffers {*}$sram_buffers
  set removed [expr {$cells_before - [llength [$block getInsts]]}]
  if {$removed != [llength $sram_buffers]} {
    error "ECO: $removed cells removed for [llength $sram_buffers] buffers on SRAM port nets"
  }
}
# The nets are held while the repairs before the whole route run, and released before the
# earlier route's antenna diodes are taken out: a diode cannot leave a dont_touch net
# (ODB-0372 stopped the first run of this change there), and the antenna rounds after
# the detailed route may need to put one on. The repair rounds on the global routes hold
# every net that they do not repair, and these nets are kept out of their list.
set left 0
set sram_nets {}
foreach pin $sram_pins {
  lassign [sram_port_chain $pin] register chain
  if {[llength $chain]} {
    incr left [llength $chain]
  }
  lappend sram_nets [$pin getNet]
}
set ::sram_net_names [dict create]
foreach net $sram_nets {
  dict set ::sram_net_names [$net getName] 1
}
proc hold_sram_nets {hold} {
  foreach net $::sram_nets {
    $net setDoNotTouch $hold
  }
}
set ::sram_nets $sram_nets
hold_sram_nets 1
puts "ECO: [llength $sram_pins] SRAM port nets held direct to registers within 40 um,\
  [llength $sram_buffers] buffers taken off them, $left left, $sram_far registers further away"
if {$left} {
  error "ECO: $left buffers remain between SRAM pins and their registers"
}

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

# Check the placement, forgiving only the tie cells' padding
# The antenna repair and the legalizer can leave a tie cell closer to a neighbour than its
# padding asks (DPL-0011: run e1 after its fill, and run e2 after a repair round on the
# global routes), which the check reports as a failure like any other. A failed check is
# repeated with the padding set to zero: if it then passes, only the padding was short, and
# the stage reports that and goes on; sign-off's DRC judges the layout. Any other failure
# stops the stage.
proc check_placement_but_padding {title} {
  if {![catch {check_placement -verbose} message]} {
    return
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  set failed [catch {check_placement -verbose} again]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  if {$failed} {
    error "ECO: placement check failed $title without the tie-cell padding too: $again"
  }
  puts "ECO: placement check $title failed on the tie-cell padding only ($message)"
}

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
check_placement_but_padding "after the first legalization"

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

# Take out the antenna diodes of the earlier route
# Their places answered the route stage's wires, which are gone. Kept, they stay loads of
# their nets, so the new route runs out to them: on release 1.0 the clock ECO's splits left
# two diodes on clknet_2_2_0_clk_buffer_tree at the places of loads that had moved to a
# twin, 316 fF of wire for one load, and the stage's own antenna repair skipped nets that
# had diodes (GRT-0243) and put 661 diodes on top of the route stage's 1,114. The antenna
# rounds after the detailed route below insert the diodes that the new wires need.
hold_sram_nets 0
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    odb::dbInst_destroy $inst
    incr diodes
  }
}
puts "ECO: $diodes antenna diodes of the earlier route taken out"
source $::env(FLOW_HOOKS)/global_route.tcl
pin_access

# Count the congested gcells in a global route's final report
# The router writes that report only when congestion remains (the route stage's clean
# global route left none), so the file is removed before each route and a missing file
# counts as none.
proc congested_gcells {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}

# Allow a few congested gcells, and stop on more
# On c2's repaired block (c2m) the whole route ended with two overflowing gcells, both on
# the south SRAM row's top edge where a vertical edge has no capacity (one a repair
# buffer's net), which the router's first passes can resolve. More than a handful would
# mean that the repair crowded a region, and the stage stops.
file delete $::env(REPORTS_DIR)/congestion_eco.rpt
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
set congested [congested_gcells $::env(REPORTS_DIR)/congestion_eco.rpt]
puts "ECO: $congested congested gcells after the global route"
if {$congested > 10} {
  error "ECO: $congested congested gcells after the global route (congestion_eco.rpt)"
}

# Repair slew and capacitance again on the new global routes
# The whole route detours nets around the congested middle of the core, between the
# shadow and main strips, where the route's first passes found 560 congested gcells on
# release 1.0. There the takeover bus from u_shadow to u_main, 340 um straight, came out
# of the route with up to 470 fF of wire (shadow_windback[374], 65 fF before), and its
# buf_4 drivers gave 2.5 ns of slew at ss, the worst misses of sign-off. The route stage
# repairs such detours on its global routes (route_repair.tcl); this stage repaired
# before its route and not after. The repair here runs on the global routes as they
# stand, with a wider margin, since these estimates fall short of the extracted wires,
# and only the new and changed cells are legalized inside an incremental route.
estimate_parasitics -global_routing
report_eco_state routed_estimate
# A whole repair_design on global-route parasitics walked every net at about 1,500 nets a
# minute here (about 90 minutes for the block), and the resizer's repair of one net took
# about 4 s a call (285 nets on release 1.0's block), so the other nets are held with
# dont_touch, which the repair checks first, and one repair_design call repairs only the
# nets that break a slew or capacitance limit on the global routes. These are the nets
# that the route made longer: the repair before the route worked on the extracted wires
# with sign-off's rules. The repair works to 20 % under both limits. Taking every net past
# 80 % of the slew limit instead would have taken 38,356 pins at the slow corner, most of
# them on nets that the extracted wires had passed.
proc nets_over_limits {} {
  set report $::env(REPORTS_DIR)/eco_routed_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set nets [dict create]
  set unknown {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    # A name is a cell pin or a port, whose net carries the port's name
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      lappend unknown $name
      continue
    }
    # Clock nets are left to the clock ECO, as repair_design leaves them, and the SRAM
    # port nets held direct above are left as they are
    if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK" &&
        ![dict exists $::sram_net_names [[sta::sta_to_db_net $net] getName]]} {
      dict set nets [[sta::sta_to_db_net $net] getName] 1
    }
  }
  close $file
  if {[llength $unknown]} {
    error "ECO: [llength $unknown] pins of $report not found, such as [lrange $unknown 0 4]"
  }
  return $nets
}
# The round runs again while nets remain over a limit, three times at most: on release
# 1.0's block the first round left 153 pins over a limit on the new global routes, some
# of them on the repair's own repeaters, whose nets the incremental route laid longer
# than the repair had estimated.
for {set round 1} {$round <= 3} {incr round} {
  set before_route_repair [dict create]
  foreach inst [$block getInsts] {
    dict set before_route_repair [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set over [nets_over_limits]
  puts "ECO: round $round, [dict size $over] nets over a slew or capacitance limit on the global routes"
  if {![dict size $over]} {
    break
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $over [$net getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  unset_dont_touch $gates
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  set_dont_touch $gates
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_route_repair $name] && [dict get $before_route_repair $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      incr moved
    }
  }
  puts "ECO: $moved new or changed cells in the repair on the global routes"
  file delete $::env(REPORTS_DIR)/congestion_eco_repair_$round.rpt
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair_$round.rpt
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement_but_padding "after repair round $round"
  set congested [congested_gcells $::env(REPORTS_DIR)/congestion_eco_repair_$round.rpt]
  puts "ECO: $congested congested gcells after the repair on the global routes"
  if {$congested > 10} {
    error "ECO: $congested congested gcells after the repair on the global routes (congestion_eco_repair_$round.rpt)"
  }
  estimate_parasitics -global_routing
  report_eco_state routed_repaired_$round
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

# Keep the routed database before the fill
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb

# Fill and reconnect
# The antenna repair places its diodes beside the gates without the tie cells' padding,
# and on run e1 the check then found two pads too narrow (DPL-0011) and stopped the stage
# after its route.
filler_placement $::env(FILL_CELLS)
check_placement_but_padding "after the fill"
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Measure the result
read_corner_wires $::env(RESULTS_DIR)/5_4_eco.odb 5_4_eco
report_eco_state after

# Slew and capacitance repair on the routed block, with an incremental route

# The ECO stage repairs on extracted wires and then routes the whole block again, which
# lays every wire anew: on c2's database (c2m) its own extraction afterwards found 615
# slew and capacitance violations, against 218 when the stage kept the route stage's
# guides (c2f). This round measures the new wires, repairs slew and capacitance on
# them, and reroutes only the nets that the repair made or changed, as the clock ECO
# does (runs/release_1_0.rst).

foreach name {ECO_DB ECO_OUTPUT} {
  if {![info exists ::env($name)]} {
    puts "Slew ECO: set $name"
    exit 2
  }
}
set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "[file dirname $::env(ECO_DB)]/5_route.sdc"}]
set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$repository/build/kit"}]
set_thread_count $threads

# Load the routed block at the slow corner
# Slew misses are at ss_100C_1v60 (404 pins there and 5 at tt on c2k). The SRAM view is
# the flow's run-time copy without the 0.04 ns pin limit, which no cell meets.
puts "Slew ECO: reading $::env(ECO_DB)"
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $::env(ECO_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set block [ord::get_db_block]

# Extract in a session of its own, with the kit's maximum rules and cut resistances
# A block extracted in the routing session stopped the detailed router with DRT-1010
# (c2i). The rules are those of the views and the trunk report at ss.
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
proc extract_apart {db spef rules cut_ohms threads} {
  set script [file rootname $spef]_extract.tcl
  set file [open $script w]
  puts $file "read_db {$db}"
  puts $file "foreach {layer ohms} {$cut_ohms} { \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms }"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file {$rules}"
  puts $file "write_spef {$spef}"
  close $file
  exec openroad -no_init -no_splash -exit -threads $threads $script >@ stdout 2>@ stderr
}
proc count_violations {title} {
  set report [file rootname $::env(ECO_OUTPUT)]_$title.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "*VIOLATED*" $line]} {
      incr count
    }
  }
  close $file
  puts "Slew ECO: $title, $count slew and capacitance violations at ss ([file tail $report])"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
set input_spef [file rootname $::env(ECO_OUTPUT)]_input.spef
extract_apart $::env(ECO_DB) $input_spef $rcx_rules $cut_ohms $threads
# Placement estimates first, so that the nets that the repair makes have a model
estimate_parasitics -placement
read_spef $input_spef
count_violations before

# Record every cell's master and place, and every net's pin count
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Open the incremental route and repair
# The repair runs inside the incremental route, as the clock ECO's edits do, so that
# every net that it makes or changes is routed at its end.
set_routing_layers -signal met1-met4 -clock met1-met4
source $repository/flow/hooks/global_route.tcl
remove_fillers
global_route -start_incremental
# The incremental route leaves the estimator in a state that the resizer refuses
# (EST-0104, inconsistent parasitics state), so the parasitics are set up again.
estimate_parasitics -placement
read_spef $input_spef
set gates [get_cells {u_cg_shadow.u_gate u_cg_main.u_gate u_cg_buffer.u_gate u_cg_predictor.u_gate}]
unset_dont_touch $gates
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_dont_touch $gates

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
puts "Slew ECO: [llength $changed] new or changed cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Reroute the nets of the new and changed cells and every net whose pins changed
set reroute [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] ||
      [dict get $pins_before $name] != [llength [$net getITerms]])} {
    dict set reroute $name $net
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Slew ECO: rerouting [dict size $reroute] nets"
global_route -end_incremental -allow_congestion
set drc_report [file rootname $::env(ECO_OUTPUT)]_drc.rpt

# Route in detail, and free a pin that has lost its access
# On c2m the router stopped with DRT-1231 on u_main/u_farrow.line_i[2]$_DFFE_PN0P_/RESET_B,
# a pin of a cell that the repair left alone, whose net kept its wire. The net of such a
# pin loses its wire and the router runs again, five times at most.
proc route_freeing_pins {block drc_report} {
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set ::route_log ""
    # tee runs its command without this procedure's variables, so the command is built here
    # (on c2m the braced form wrote the router's report to a file named "$drc_report").
    set command [list detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1]
    if {![catch {tee -variable ::route_log $command} message]} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} "$message\n$::route_log" -> pin]} {
      error "Slew ECO: the router stopped ($message) without naming a pin"
    }
    # The router prints the name with its brackets escaped, as the database may hold it.
    set slash [string last "/" $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      error "Slew ECO: no cell for $pin after: $message"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "Slew ECO: $pin has no access point; net [$net getName] loses its wire"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "Slew ECO: the router still stops after five nets were freed"
}
route_freeing_pins $block $drc_report
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -allow_congestion
  route_freeing_pins $block $drc_report
}
puts "Slew ECO: [check_antennas] nets break the antenna rules after rerouting"

# Stop on a net that the router left without a wire
set unwired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired]} {
  error "Slew ECO: [llength $unwired] signal nets have no wire after routing, such as [lrange $unwired 0 4]"
}

# Fill and write the database
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
write_db $::env(ECO_OUTPUT)
puts "Slew ECO: wrote $::env(ECO_OUTPUT)"

# Measure again on the new wires
set output_spef [file rootname $::env(ECO_OUTPUT)].spef
extract_apart $::env(ECO_OUTPUT) $output_spef $rcx_rules $cut_ohms $threads
read_spef $output_spef
count_violations after

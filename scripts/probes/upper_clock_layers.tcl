# Probe of run e3g (runs/clock_e3g.rst): reroute the upper clock tree nets (nets whose
# loads are all clock buffers, gates or delay cells) in an incremental route with the clock
# routing layers set to met3-met4, nothing else changed, and write the database.
# Usage: PROBE_DB=<odb> PROBE_OUT=<odb> openroad -no_init -no_splash -exit -threads 2 scripts/probes/upper_clock_layers.tcl
set threads 2
set_thread_count $threads
read_db $::env(PROBE_DB)
# The global router takes a net for a clock net from the timer, so the clocks must be known
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_sdc $repository/flow/constraints/coua_hsa_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stage_like {*clkbuf* *clkdly* *dlymetal* *dlclkp* *clkinv*}
proc is_stage {name patterns} {
  foreach p $patterns { if {[string match $p $name]} { return 1 } }
  return 0
}
set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  set stages 0; set others 0
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set m [[$it getInst] getMaster]
    if {[$m getType] eq "CORE_ANTENNACELL"} continue
    if {[is_stage [$m getName] $stage_like]} { incr stages } else { incr others }
  }
  if {$stages > 0 && $others == 0} { lappend upper $net }
}
puts "e3g: [llength $upper] upper clock nets"
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.65
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
remove_fillers
global_route -start_incremental
set held {}
foreach net $upper {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0; lappend held [$net getName] }
  set drv [$net getFirstOutput]
  odb::dbWire_destroy [$net getWire]
  if {$drv ne "NULL"} {
    set inst [$drv getInst]
    set t [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $drv disconnect
    $drv connect $net
    $inst setDoNotTouch $t
  }
}
global_route -end_incremental -allow_congestion
set out [file dirname $::env(PROBE_OUT)]
detailed_route -output_drc $out/e3g_drc.rpt -droute_end_iter 40 -verbose 1
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -allow_congestion
  detailed_route -output_drc $out/e3g_drc.rpt -droute_end_iter 40 -verbose 1
}
puts "e3g: [check_antennas] nets break the antenna rules after rerouting"
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
foreach name $held { [$block findNet $name] setDoNotTouch 1 }
write_db $::env(PROBE_OUT)
puts "e3g: wrote $::env(PROBE_OUT)"

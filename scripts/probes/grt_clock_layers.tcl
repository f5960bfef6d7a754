# Probe of run e3h: global route of the tree database (4_cts.odb) with the route stage's
# layer adjustments, with or without a clock layer range (PROBE_CLOCK_LAYERS, e.g.
# met3-met4, or "none"), then the clock arrival windows with global-route parasitics at
# ss and the guides of the upper clock nets by layer.
# Usage: PROBE_DB=<4_cts.odb> PROBE_CLOCK_LAYERS=<range|none> PROBE_OUT=<prefix>
#   openroad -no_init -no_splash -exit -threads 2 scripts/probes/grt_clock_layers.tcl
set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set_thread_count 2
read_db $::env(PROBE_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc $repository/flow/constraints/coua_hsa_func.sdc
set_propagated_clock [all_clocks]
source $repository/flow/hooks/global_route.tcl
if {$::env(PROBE_CLOCK_LAYERS) ne "none"} {
  set_routing_layers -signal met1-met4 -clock $::env(PROBE_CLOCK_LAYERS)
} else {
  set_routing_layers -signal met1-met4
}
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
write_guides $::env(PROBE_OUT).guide
estimate_parasitics -global_routing
sta::find_timing
proc arr {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} { lappend times [[$paths next] arrival] }
    $paths finish
  }
  if {![llength $times]} { return -1 }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}
set windows {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk0]] {
  set drv [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drv] != 1} continue
  set name [get_full_name [lindex $drv 0]]
  if {![regexp {_clk_(shadow|main|predictor|buffer|sram|ungated)} $name -> branch]} { set branch other }
  if {$branch eq "sram"} { set branch buffer }
  set a [arr $pin]
  if {$a < 0} continue
  dict lappend windows $branch $a
}
dict for {branch times} $windows {
  puts [format "e3h: %-9s %5d sinks at %.3f to %.3f ns" $branch [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set file [open $::env(PROBE_OUT).upper w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set stages 0; set others 0
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} continue
    set m [[$it getInst] getMaster]
    if {[$m getType] eq "CORE_ANTENNACELL"} continue
    if {[regexp {clkbuf|clkdly|dlymetal|dlclkp|clkinv} [$m getName]]} { incr stages } else { incr others }
  }
  if {$stages > 0 && $others == 0} { puts $file [$net getName] }
}
close $file

# Probe: every clock leaf group of a routed database with its arrival window at ss_100C_1v60
# A group is the set of register clock pins (CLK) that one driver pin drives; each line gives
# the driver pin, the number of pins, the earliest and latest arrival (ns, midway between
# early and late), their spread and the driver's cell. Parasitics from PROBE_SPEF.
# Usage: PROBE_DB=<odb> PROBE_SPEF=<spef> openroad -no_init -no_splash -exit -threads 1 scripts/probes/leaf_groups.tcl
read_db $::env(PROBE_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set ::clock_tree_built 1
set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_sdc $repository/flow/constraints/coua_hsa_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PROBE_SPEF)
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
set groups {}
foreach pin [get_pins -hierarchical */CLK] {
  set net [get_nets -of_objects $pin]
  set drv [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $drv] != 1} continue
  set d [get_full_name [lindex $drv 0]]
  set a [arr $pin]
  if {$a < 0} continue
  dict lappend groups $d $a
}
dict for {d times} $groups {
  set lo [tcl::mathfunc::min {*}$times]; set hi [tcl::mathfunc::max {*}$times]
  set inst [[sta::sta_to_db_pin [get_pins $d]] getInst]
  puts [format "G %-50s %3d %.3f %.3f %.3f %s" $d [llength $times] $lo $hi [expr {$hi-$lo}] [[$inst getMaster] getName]]
}

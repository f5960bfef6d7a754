# Placed timing by unit

# Load both corners, the placed database and its constraints
define_corners slow fast
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty -corner slow $cells/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty -corner fast $cells/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
puts "placed_timing: $::env(TIMING_DB)"

# Estimate wires from the placement
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Report the totals at the slow corner
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Group the failing endpoints by unit
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -corner slow] {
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
  puts [format "unit %-34s %6d failing endpoints, worst %8.3f ns" $unit [dict get $count $unit] [expr {[dict get $worst $unit] * 1e9}]]
}

# Timing repair after detailed placement

# Keep the platform's excluded cells out
# The detailed placement stage sets no dont_use of its own, and without this the repairs
# below took 616 probe_p_8 and probec_p_8 cells in r10, and global routing rejected one.
set_dont_use $::env(DONT_USE_CELLS)

# Replace the resize step's wire repeaters
# The resize step's slew repair strings buf_2 to buf_6 repeaters about 75 um apart along
# long nets, at 0.22 to 0.34 ns each at ss_100C_1v60, so a 600 um net took nine of them
# and 2.35 ns. They are taken out here, and the long nets are buffered again with up to
# 600 um between repeaters, which leaves repair_timing free to choose the cells. The
# resizer names these repeaters wire<number>. Run r10b reads -0.40 ns after this step,
# against -1.01 ns for r8b (runs/place_r10.rst).
estimate_parasitics -placement
set block [ord::get_db_block]
set repeaters {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)wire[0-9]+$} [$inst getName]] \
      && [string match "sky130_fd_sc_hd__buf_*" [[$inst getMaster] getName]]} {
    lappend repeaters [$inst getName]
  }
}
utl::info FLW 13 "Removing [llength $repeaters] wire repeaters of the resize step."
# remove_buffers with no argument would take out every buffer, so it runs only on a list.
if {[llength $repeaters] > 0} {
  remove_buffers {*}$repeaters
}
estimate_parasitics -placement
repair_design -max_wire_length 600 -verbose

# Repair setup on the placed cells
# Most misses here are a gate too weak or a long wire without a repeater. The resizer
# fixes them at this stage, where after the clock tree the same work comes with hold and
# clock latency in the way.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 80

# Legalize the new and resized cells
source $::env(FLOW_HOOKS)/legalize.tcl
detailed_placement

# Repair again on the legal placement
# Legalizing moves the new and upsized cells, which cost 0.42 ns of worst slack in the
# probe on r8b's placement, so a second round repairs what it broke.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization 80
source $::env(FLOW_HOOKS)/legalize.tcl
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1

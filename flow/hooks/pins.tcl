# Pin edges

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the logic band and the middle channel from the SRAMs
set band_bottom [$die yMin]
set band_top [$die yMax]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > ([$die yMax] + [$die yMin]) / 2} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
  lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -integer -index 0 -unique $columns]
set middle_left [lindex $columns 1 1]
set middle_right [lindex $columns 2 0]

# Keep pins 10 um clear of the SRAM edges
set clearance [expr {10 * $dbu}]
proc span {low high dbu} {
  return [format "%.2f-%.2f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}
set band [span [expr {$band_bottom + $clearance}] [expr {$band_top - $clearance}] $dbu]
set middle [span [expr {$middle_left + $clearance}] [expr {$middle_right - $clearance}] $dbu]

# Fix clk_dsp at the middle of the south edge, on a met2 track
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_x [expr {0.23 + round(($middle_x - 0.23) / 0.46) * 0.46}]
place_pin -pin_name clk_dsp -layer met2 -location [list $middle_x 0] -pin_size {0.28 2.0} -force_to_die_boundary

# Samples on the west edge
set_io_pin_constraint -pin_names [get_ports smp_*] -region left:$band

# Host stream on the north edge, over the middle channel
set_io_pin_constraint -pin_names [get_ports host_*] -region top:$middle

# FEC stream, its clock and its reset on the east edge
set_io_pin_constraint -pin_names [get_ports {fec_* clk_fec rst_fec_n}] -region right:$band

# Reset and scan on the south edge, beside clk_dsp
set_io_pin_constraint -pin_names [get_ports {rst_dsp_n scan_*}] -region bottom:$middle

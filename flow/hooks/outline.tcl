# Outline from the synthesized netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set sram_width 0.0
set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set sram_width $width
    set sram_height $height
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
puts [format "Outline: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the core at 45 % and 1.5:1
set utilization 0.45
set aspect 1.5
set core_width [expr {sqrt($aspect * ($cell_area + $macro_area) / $utilization)}]
set core_height [expr {$core_width / $aspect}]

# Stop rather than shrink the channels
set row_width [expr {4 * $sram_width}]
set narrowest [expr {$row_width + 2 * 40.0 + 100.0}]
if {$core_width < $narrowest} {
  error [format "Outline: core %.1f um wide, under the %.1f um that four SRAMs and their channels need" $core_width $narrowest]
}

# Snap to the site grid
# The margin is a whole number of sites and rows, because the floorplan snaps the core to them.
set site_width 0.46
set row_height 2.72
set margin_x [expr {44 * $site_width}]
set margin_y [expr {7 * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]

# Pick the core top near the target height
# Global routing cells are 6.9 um from the die origin. An SRAM edge that faces the logic routed
# cleanly when it lay 0.8 um into a routing cell and overflowed at 2.5 um, so the north row's
# south edge is held close to 0.8 um below a cell boundary. The south row's north edge is then
# 0.88 um above one.
set gcell 6.9
set target_rows [expr {round($core_height / $row_height)}]
set best_rows $target_rows
set best_miss $gcell
for {set rows [expr {$target_rows - 3}]} {$rows <= $target_rows + 3} {incr rows} {
  set core_top [expr {$margin_y + $rows * $row_height}]
  set into [expr {$gcell - fmod($core_top - $sram_height, $gcell)}]
  set miss [expr {abs($into - 0.8)}]
  if {$miss < $best_miss - 1e-6} {
    set best_rows $rows
    set best_miss $miss
  }
}
set core_height [expr {$best_rows * $row_height}]

# Hold the outline of RTL freeze
# The derivation above ran on the netlist at RTL freeze (cells 788,070 um2, 45.2 %) and
# gave the core below. A later netlist keeps that outline, so that a synthesis change
# cannot move the SRAMs, pins or regions. The derived figures are printed beside it.
puts [format "Outline: derived core %.2f x %.2f um, utilization %.1f %%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set core_width 3196.08
set core_height 2121.60
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_right $core_top]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]]
puts "Outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
puts [format "Outline: core %.2f x %.2f um, aspect %.3f, utilization %.1f %%" $core_width $core_height \
  [expr {$core_width / $core_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

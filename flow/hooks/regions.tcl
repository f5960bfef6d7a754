# Placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the logic band between the SRAM rows
set band_bottom [$core yMin]
set band_top [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
}

# Split the band
# The shadow and main paths take the halves above and below a strip across the middle,
# so that each takeover wire is a short north-south hop. The predictor is left free in
# that strip, where its links to both paths pull it, because a region as narrow as the
# strip kept the placer from converging. The placer keeps every other cell out of the
# regions, so the west end (input stage), the east end (output stage) and a strip along
# each SRAM row (host, SRAM registers, repair buffers) stay outside them.
set west_end [expr {[$core xMin] + round(500 * $dbu)}]
set east_end [expr {[$core xMax] - round(300 * $dbu)}]
set edge_strip [expr {round(60 * $dbu)}]
set strip_height [expr {round(120 * $dbu)}]
set strip_bottom [expr {($band_bottom + $band_top - $strip_height) / 2}]
set strip_top [expr {$strip_bottom + $strip_height}]
set areas [dict create \
  u_shadow [list $west_end $strip_top $east_end [expr {$band_top - $edge_strip}]] \
  u_main [list $west_end [expr {$band_bottom + $edge_strip}] $east_end $strip_bottom]]

# Attach each unit's cells to its area
# The placer reads a region's members only through a group. The regions are inclusive,
# so repair buffers and other units' cells may still be placed inside them.
dict for {unit box} $areas {
  set region [odb::dbRegion_create $block $unit]
  odb::dbBox_create $region {*}$box
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $unit]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp "^$unit\[./\]" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "Regions: %s %d cells in %.1f %.1f %.1f %.1f" $unit $count \
    {*}[lmap value $box {expr {double($value) / $dbu}}]]
}

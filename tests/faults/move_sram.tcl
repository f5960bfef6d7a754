# Deliberate test bug: move an SRAM off its core edge
# The north-west SRAM moves 10 um south, away from the north core edge.

set database $::env(FAULT_DB)
puts "move_sram: reading $database"
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the north-west SRAM
set chosen ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax] && ($chosen eq "" || [$box xMin] < [[$chosen getBBox] xMin])} {
    set chosen $inst
  }
}
if {$chosen eq ""} {
  puts "move_sram: no SRAM on the north core edge"
  exit 1
}

# Move it south
set step [expr {10 * [$block getDbUnitsPerMicron]}]
set status [$chosen getPlacementStatus]
$chosen setPlacementStatus PLACED
$chosen setLocation [lindex [$chosen getLocation] 0] [expr {[lindex [$chosen getLocation] 1] - $step}]
$chosen setPlacementStatus $status
puts "move_sram: [$chosen getName] moved 10 um south"

write_db $database

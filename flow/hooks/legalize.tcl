# Before legalization

# Keep a site free on each side of a tie cell
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks the npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Release the host region
# The region fills the channel up to the core edge and the SRAMs on both sides, so the
# port buffers and SRAM tie cells in it had nowhere to go and legalization stopped
# (DPL-0036 in run c1). Global placement has put the host's cells in the channel by now.
set block [ord::get_db_block]
set host_region [$block findRegion u_host]
if {$host_region ne "NULL"} {
  foreach group [$host_region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $host_region
  puts "Regions: u_host released before legalization"
}

# Give each region's group the cells that were added inside it
# Repair and clock buffers join no group, and the legalizer would push each of them out of
# the region, beyond its displacement limit from deep inside. An ungrouped cell that lies
# more than 10 um inside a region therefore joins that region's group, and a cell nearer
# the edge is left to move out.
set block [ord::get_db_block]
set margin [expr {round(10 * [$block getDbUnitsPerMicron])}]
set joined 0
foreach region [$block getRegions] {
  set groups [$region getGroups]
  if {![llength $groups]} {
    continue
  }
  set group [lindex $groups 0]
  set boxes [$region getBoundaries]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    set cell [$inst getBBox]
    foreach box $boxes {
      if {[$cell xMin] >= [$box xMin] + $margin && [$cell xMax] <= [$box xMax] - $margin \
        && [$cell yMin] >= [$box yMin] + $margin && [$cell yMax] <= [$box yMax] - $margin} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
}
puts "Regions: $joined added cells joined the group of the region they lie in"

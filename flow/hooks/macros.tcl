# SRAM rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
  error "Macros: found [llength $srams] SRAMs, expected 8"
}
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# Derive the channels
# Pair channels take 60 um where the width allows, never under 40 um, and the middle channel takes the rest.
set site_width 0.46
set spare [expr {$core_right - $core_left - 4 * $sram_width}]
set pair_channel [expr {min(60.0, ($spare - 100.0) / 2)}]
set pair_channel [expr {floor($pair_channel / $site_width) * $site_width}]
set middle_channel [expr {$spare - 2 * $pair_channel}]
if {$pair_channel < 40.0 || $middle_channel < 100.0} {
  error [format "Macros: channels %.2f and %.2f um are under 40 and 100 um" $pair_channel $middle_channel]
}
puts [format "Macros: pair channels %.2f um, middle channel %.2f um" $pair_channel $middle_channel]

# Column positions, west to east
set columns [list \
  $core_left \
  [expr {$core_left + $sram_width + $pair_channel}] \
  [expr {$core_right - 2 * $sram_width - $pair_channel}] \
  [expr {$core_right - $sram_width}]]

# Place the north row
# Port-0 pins face south. MY then R0 turns each pair's address pins towards the channel between them.
set north_orients {MY R0 MY R0}
set north_y [expr {$core_top - $sram_height}]
foreach name [lrange $srams 0 3] x $columns orient $north_orients {
  place_macro -macro_name $name -location [list $x $north_y] -orientation $orient -exact
}

# Place the south row
set south_orients {R180 MX R180 MX}
set south_y $core_bottom
foreach name [lrange $srams 4 7] x $columns orient $south_orients {
  place_macro -macro_name $name -location [list $x $south_y] -orientation $orient -exact
}

# Report the placement
foreach name $srams {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "Macros: %s %s at %.2f %.2f to %.2f %.2f" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Soft blockages over the channels
# The placer would fill the channels, and global routing then overflows at their mouths.
# Soft blockages keep logic out but leave room for repair buffers. Each pair channel stays
# open for 200 um from its mouth, where the address, control and clock pins of port 0 lie.
set pin_reach 200.0
set pair_left [list \
  [expr {$core_left + $sram_width}] \
  [expr {$core_right - $sram_width - $pair_channel}]]
foreach left $pair_left {
  set right [expr {$left + $pair_channel}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round(($north_y + $pin_reach) * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]]
  $blockage setSoft
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round(($core_bottom + $sram_height - $pin_reach) * $dbu)}]]
  $blockage setSoft
}
# The north middle channel is left open, because the host is placed there under its pins.
set middle_left [expr {$core_left + 2 * $sram_width + $pair_channel}]
set middle_right [expr {$middle_left + $middle_channel}]
set blockage [odb::dbBlockage_create $block \
  [expr {round($middle_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round($middle_right * $dbu)}] [expr {round(($core_bottom + $sram_height) * $dbu)}]]
$blockage setSoft

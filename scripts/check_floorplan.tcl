# Floorplan and scan check

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set results $build/flow/results/sky130hd/coua_hsa/base
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/3_place.odb"}]
set synth_db [expr {[info exists ::env(SYNTH_DB)] ? $::env(SYNTH_DB) : "$results/1_synth.odb"}]
set flow_config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

set failures 0
proc judge {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

puts "Reading $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Find the SRAMs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge macro_count [expr {[llength $macros] == 8}] "[llength $macros] SRAMs"

# Utilization at the floorplan
# The outline is sized from the synthesized netlist, so that netlist's area is the one judged.
# The tolerance of 0.5 points covers the snap of the core to whole sites and rows.
puts "Reading $synth_db"
set synth [odb::dbDatabase_create]
odb::read_db $synth $synth_db
set area 0.0
foreach inst [[[$synth getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
judge utilization [expr {abs($utilization - 45.0) <= 0.5}] \
  [format "%.2f %% of a %.2f x %.2f um core (45 +- 0.5)" $utilization $core_width $core_height]

# Aspect ratio
set aspect [expr {$core_width / $core_height}]
judge aspect_ratio [expr {abs($aspect - 1.5) <= 0.01}] [format "%.3f (1.5 +- 0.01)" $aspect]

# Core margin
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
judge core_margin [expr {[tcl::mathfunc::min {*}$margins] >= 18.0 && [tcl::mathfunc::max {*}$margins] <= 22.0}] \
  "[join [lmap margin $margins {format %.2f $margin}]] um (18 to 22)"

# Macro legality
set grid [expr {round(0.005 * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  judge "legal $name" [expr {$inside && $on_grid && [$macro isFixed]}] \
    [format "%.2f %.2f to %.2f %.2f, %s" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [$macro getPlacementStatus]]
}
set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} {
      continue
    }
    set one [$first getBBox]
    set two [$second getBBox]
    if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
      incr overlaps
    }
  }
}
judge macro_overlap [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping pairs"

# Sort the rows west to east
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box yMin] > $middle_y} {
    lappend north [list [$box xMin] $macro]
  } else {
    lappend south [list [$box xMin] $macro]
  }
}
set north [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
set south [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]

# Orientation and edges per row and pair
foreach row {north south} orients {{MY R0 MY R0} {R180 MX R180 MX}} {
  set members [set $row]
  set seen [lmap macro $members {$macro getOrient}]
  judge "orientation $row" [expr {$seen eq $orients}] "$seen (want $orients)"
  if {[llength $members] != 4} {
    judge "edges $row" 0 "[llength $members] SRAMs in the row"
    continue
  }
  set flush 1
  foreach macro $members {
    set box [$macro getBBox]
    if {$row eq "north" && [$box yMax] != [$core yMax]} {
      set flush 0
    }
    if {$row eq "south" && [$box yMin] != [$core yMin]} {
      set flush 0
    }
  }
  set west [expr {[[[lindex $members 0] getBBox] xMin] == [$core xMin]}]
  set east [expr {[[[lindex $members 3] getBBox] xMax] == [$core xMax]}]
  judge "edges $row" [expr {$flush && $west && $east}] "flush with the $row core edge $flush, west $west, east $east"

  # Channel widths
  set gaps {}
  foreach left [lrange $members 0 2] right [lrange $members 1 3] {
    lappend gaps [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  }
  lassign $gaps pair_west middle pair_east
  judge "channels $row" [expr {$pair_west >= 40.0 && $pair_east >= 40.0 && $middle >= 100.0}] \
    [format "pairs %.2f and %.2f um (at least 40), middle %.2f um (at least 100)" $pair_west $pair_east $middle]
}

# Keep-outs around the SRAMs
# No row may come within 5 um of an SRAM.
set halo [expr {round(5.0 * $dbu) - 1}]
set intruding 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] \
      && [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr intruding
    }
  }
}
judge keep_out [expr {$intruding == 0}] "$intruding rows within 5 um of an SRAM"

# Soft blockages over the channels
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
# The north middle channel holds the host under its pins, so it has none.
judge channel_blockages [expr {$soft >= 5}] "$soft soft blockages (two pair channels in each row and the south middle channel)"

# Pin sides per prefix
set sides [dict create smp_* west host_* north fec_* east clk_fec east rst_fec_n east \
  clk_dsp south rst_dsp_n south scan_* south]
set misplaced {}
set checked 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set want ""
  dict for {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set box [$term getBBox]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  if {$want eq "" || $side ne $want || [$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend misplaced "$name ($side)"
  }
  incr checked
}
judge pin_sides [expr {[llength $misplaced] == 0}] "$checked pins, misplaced: [join [lrange $misplaced 0 9]]"

# clk_dsp at the middle of the south edge
set clock_box [[$block findBTerm clk_dsp] getBBox]
set offset [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
judge clock_pin [expr {abs($offset) <= 1.0}] [format "clk_dsp %.2f um from the middle of the south edge" $offset]

# Signal layers
# Signals route on met1 to met4, and so do the pins.
set layers [dict create]
set handle [open $flow_config]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^export (MIN_ROUTING_LAYER|MAX_ROUTING_LAYER) *\??= *(\S+)} $line -> key value]} {
    dict set layers $key $value
  }
}
close $handle
set bottom [expr {[dict exists $layers MIN_ROUTING_LAYER] ? [dict get $layers MIN_ROUTING_LAYER] : "unset"}]
set top [expr {[dict exists $layers MAX_ROUTING_LAYER] ? [dict get $layers MAX_ROUTING_LAYER] : "unset"}]
judge routing_layers [expr {$bottom eq "met1" && $top eq "met4"}] "flow routes signals on $bottom to $top"
set high_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni {met1 met2 met3 met4}} {
        lappend high_pins [$term getName]
      }
    }
  }
}
judge pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above met4"

# Scan flops
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set cell [$master getName]
  if {[regexp {__s(e)?df} $cell]} {
    incr scan
  } elseif {![regexp {__(s)?dlclkp|__dlx} $cell]} {
    lappend plain "[$inst getName] ($cell)"
  }
}
judge scan_flops [expr {$scan > 0 && [llength $plain] == 0}] \
  "$scan scan flops, [llength $plain] plain flops [join [lrange $plain 0 4]]"

# Verdict
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0

# clk_dsp trunk and regional trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the logic band and the middle channel from the SRAMs
set band_bottom [$core yMin]
set band_top [$core yMax]
set south_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
    lappend south_columns [list [$box xMin] [$box xMax]]
  }
}
set south_columns [lsort -integer -index 0 $south_columns]
if {[llength $south_columns] != 4} {
  error "Clock tree: found [llength $south_columns] SRAMs in the south row, expected 4"
}
set channel_left [lindex $south_columns 1 1]
set channel_right [lindex $south_columns 2 0]
puts [format "Clock tree: middle channel %.2f to %.2f um, logic band %.2f to %.2f um" \
  [expr {double($channel_left) / $dbu}] [expr {double($channel_right) / $dbu}] \
  [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}]]

# Snap a cell into the row under a point
proc place_clock_cell {inst x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
    $inst setPlacementStatus PLACED
    return
  }
  error "Clock tree: no row under [$inst getName]"
}

# Make a clock net
proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Put a buffer between two nets
proc add_clock_buffer {master name input_net output_net} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  return $inst
}

# Move every load of one net to another
proc move_loads {from_net to_net {keep {}}} {
  set driver [$from_net getFirstOutput]
  foreach iterm [$from_net getITerms] {
    if {$iterm eq $driver || $iterm in $keep} {
      continue
    }
    $iterm disconnect
    $iterm connect $to_net
  }
}

# Find the four regional gates and their enable flops
set gates {}
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]] \
      && [regexp {u_cg_([a-z]+)} [$inst getName] -> region]} {
    dict set gates $region $inst
  }
}
if {[lsort [dict keys $gates]] ne {buffer main predictor shadow}} {
  error "Clock tree: found gates for [lsort [dict keys $gates]], expected buffer, main, predictor and shadow"
}
set enable_flops {}
dict for {region gate} $gates {
  set flop [[[$gate findITerm GATE] getNet] getFirstOutput]
  if {$flop eq "NULL" || ![[[$flop getInst] getMaster] isSequential]} {
    error "Clock tree: the enable of [$gate getName] does not come straight from a flop"
  }
  dict set enable_flops $region [$flop getInst]
}

# Lay out the root rows
# Rows count from the one just above the band centre. The shadow and main rows, and the
# predictor and buffer rows, mirror each other about the centre line.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {[$core yMin] + (($band_bottom + $band_top) / 2 - [$core yMin]) / $row_height * $row_height}]
set root_x [expr {($channel_left + $channel_right) / 2}]
set rows [dict create sram 3 shadow 2 predictor 1 trunk 0 ungated -1 buffer -2 main -3]
proc root_row {rows name root_y row_height} {
  return [expr {$root_y + [dict get $rows $name] * $row_height + $row_height / 2}]
}

# Chain the trunk from the pin to the root
# A buffer stage costs about 0.4 ns at the slow corner and 1,000 um of met3 only about
# 20 ps, and the trees below the gates need about 2.6 ns of the 3.5 ns. One buffer just
# inside the core above the pin therefore drives the whole line to the four gates and the
# ungated driver, and one more goes in for every further 1,200 um.
set port_net [[$block findBTerm clk_dsp] getNet]
set pin_box [[$block findBTerm clk_dsp] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_start [expr {[$core yMin] + $row_height / 2}]
set trunk_end [root_row $rows trunk $root_y $row_height]
set trunk_count [expr {max(1, int(ceil(double($trunk_end - $trunk_start) / (1200 * $dbu))))}]
set root_net [add_clock_net clk_dsp_root]
move_loads $port_net $root_net
set input_net $port_net
set clock_cells {}
for {set index 1} {$index <= $trunk_count} {incr index} {
  if {$index == $trunk_count} {
    set output_net $root_net
  } else {
    set output_net [add_clock_net clk_dsp_trunk_$index]
  }
  set buffer [add_clock_buffer sky130_fd_sc_hd__clkbuf_16 clk_dsp_trunk_$index $input_net $output_net]
  set y [expr {$trunk_start + ($index - 1) * ($trunk_end - $trunk_start) / $trunk_count}]
  place_clock_cell $buffer $trunk_x $y
  lappend clock_cells $buffer
  set input_net $output_net
}
puts [format "Clock tree: %d trunk buffers from %.2f to %.2f um at x %.2f um" $trunk_count \
  [expr {double($trunk_start) / $dbu}] [expr {double($trunk_end) / $dbu}] [expr {double($trunk_x) / $dbu}]]

# Split off the ungated branch
set gate_clocks [lmap gate [dict values $gates] {$gate findITerm CLK}]
set ungated_net [add_clock_net clk_ungated_source]
move_loads $root_net $ungated_net $gate_clocks
set ungated_driver [add_clock_buffer sky130_fd_sc_hd__clkbuf_16 clk_ungated_driver $root_net $ungated_net]
lappend clock_cells $ungated_driver

# Place the gates, their enable flops and the ungated driver at the root
set gap [expr {4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set branch_x [expr {$trunk_x + $gap}]
set sources [dict create ungated $ungated_driver]
place_clock_cell $ungated_driver $branch_x [root_row $rows ungated $root_y $row_height]
dict for {region gate} $gates {
  set y [root_row $rows $region $root_y $row_height]
  place_clock_cell $gate $branch_x $y
  set flop [dict get $enable_flops $region]
  place_clock_cell $flop [expr {$trunk_x - $gap - [[$flop getMaster] getWidth]}] $y
  dict set sources $region $gate
  lappend clock_cells $gate
}

# Give every branch a head buffer in front of its tree
# The delay section goes between the branch source and this head, so the tree's
# root net keeps a strong driver whatever the section holds. The SRAM clock pins get a
# branch of their own behind the buffer gate, because in one tree with the registers
# their large pin load left them up to 0.7 ns late.
dict set sources sram [dict get $gates buffer]
set heads {}
set tree_nets {}
dict for {branch source} $sources {
  set source_net [[$source getFirstOutput] getNet]
  set tree_net [add_clock_net clk_${branch}_tree]
  set keep [lmap head [dict values $heads] {$head findITerm A}]
  foreach iterm [$source_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] != ($branch eq "sram")} {
      lappend keep $iterm
    }
  }
  move_loads $source_net $tree_net $keep
  set head [add_clock_buffer sky130_fd_sc_hd__clkbuf_16 clk_${branch}_head $source_net $tree_net]
  set head_x [expr {[[$source getBBox] xMax] + $gap}]
  place_clock_cell $head $head_x [root_row $rows $branch $root_y $row_height]
  dict set heads $branch $head
  lappend tree_nets [$tree_net getName]
  lappend clock_cells $head
}

# Hold the root cells where they are while the trees are built
# The tree builder moves an unfixed driver of a listed net over to its tree.
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}

# Build the five trees
# Listing the nets keeps the trunk and the gates as placed. Every branch gets the same
# options, and the delay sections balance the branches afterwards. The SRAM clock pins
# join the buffer tree as plain sinks, because a separate macro tree left them up to
# 1.6 ns apart from the registers. Dummy loads are left out because the tree builder
# takes their cell from the fast library, which has no physical master in a two-corner
# session (CTS-0118).
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -no_insertion_delay \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets
estimate_parasitics -placement
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

# List buffer and inverter masters
set buffer_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      lappend buffer_masters [$master getName]
    }
  }
}

# Collect the clock pins that a net reaches through buffers
proc clock_leaves {net buffer_masters} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst getFirstOutput]
      if {[[$inst getMaster] getName] in $buffer_masters && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } else {
        lappend leaves [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $leaves
}

# Rising clock arrival at the slowest corner, midway between early and late, in ns
proc slow_arrival {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> scene]} {
        dict lappend found $scene [$path arrival]
      }
    }
    $paths finish
  }
  set slowest 0.0
  dict for {scene times} $found {
    set middle [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
    set slowest [expr {max($slowest, $middle)}]
  }
  return [expr {$slowest * 1e9}]
}

# Middle of the leaf window of a branch
proc leaf_middle {leaves} {
  sta::worst_slack_cmd max
  set times [lmap pin $leaves {slow_arrival $pin}]
  set early [tcl::mathfunc::min {*}$times]
  set late [tcl::mathfunc::max {*}$times]
  return [list [expr {($early + $late) / 2}] $early $late]
}

# Measure each tree from its head input
set target 3.5
set leaves {}
set tree_delays {}
dict for {branch head} $heads {
  dict set leaves $branch [clock_leaves [[$head getFirstOutput] getNet] $buffer_masters]
  lassign [leaf_middle [dict get $leaves $branch]] middle early late
  set head_input [get_pins [$head getName]/A]
  dict set tree_delays $branch [expr {$middle - [slow_arrival $head_input]}]
  puts [format "Clock tree: %-9s %5d leaves, %.3f to %.3f ns before delay, tree %.3f ns" $branch \
    [llength [dict get $leaves $branch]] $early $late [dict get $tree_delays $branch]]
}

# Fill each delay section
# Stages go in front of the head while one of them brings the head input closer to its goal,
# and then each stage is swapped for whichever cell lands nearest. The delay cells and the
# smaller buffers give steps from about 0.24 to 1.06 ns at the slow corner.
set stage_masters {
  sky130_fd_sc_hd__clkdlybuf4s50_2
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__dlymetal6s2s_1
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_16
}
proc head_miss {head goal} {
  sta::worst_slack_cmd max
  return [expr {$goal - [slow_arrival [get_pins [$head getName]/A]]}]
}
proc best_master {stage head goal stage_masters} {
  set best_master ""
  set best_miss 1e9
  foreach master $stage_masters {
    $stage swapMaster [[ord::get_db] findMaster $master]
    set miss [head_miss $head $goal]
    if {abs($miss) < abs($best_miss)} {
      set best_master $master
      set best_miss $miss
    }
  }
  $stage swapMaster [[ord::get_db] findMaster $best_master]
  return $best_miss
}
set sections {}
dict for {branch head} $heads {
  set goal [expr {$target - [dict get $tree_delays $branch]}]
  set stages {}
  set miss [head_miss $head $goal]
  set stage_x [expr {[[$head getBBox] xMax] + $gap}]
  set stage_y [root_row $rows $branch $root_y $row_height]
  while {$miss > 0 && [llength $stages] < 12} {
    set index [expr {[llength $stages] + 1}]
    set input_net [[$head findITerm A] getNet]
    set stage_net [add_clock_net clk_${branch}_delay_$index]
    set stage [add_clock_buffer [lindex $stage_masters end] clk_${branch}_delay_$index $input_net $stage_net]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $stage_net
    place_clock_cell $stage $stage_x $stage_y
    set new_miss [best_master $stage $head $goal $stage_masters]
    if {abs($new_miss) >= abs($miss)} {
      [$head findITerm A] disconnect
      [$head findITerm A] connect $input_net
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $stage_net
      break
    }
    set miss $new_miss
    lappend stages $stage
    set stage_x [expr {$stage_x + [[$stage getMaster] getWidth] + $gap}]
  }
  dict set sections $branch $stages
  set clock_cells [concat $clock_cells $stages]
}

# Retune each stage once the new nets have parasitics
estimate_parasitics -placement
dict for {branch head} $heads {
  set goal [expr {$target - [dict get $tree_delays $branch]}]
  set stages [dict get $sections $branch]
  set miss [head_miss $head $goal]
  foreach stage $stages {
    set miss [best_master $stage $head $goal $stage_masters]
  }
  puts [format "Clock tree: %-9s delay section of %d stages (%s), %.3f ns from its goal" $branch \
    [llength $stages] [join [lmap stage $stages {regsub {^sky130_fd_sc_hd__} [[$stage getMaster] getName] {}}] " "] \
    [expr {-$miss}]]
}

# Report the gate outputs and leaf windows
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {region gate} $gates {
  puts [format "Clock tree: %-9s gate output at %.3f ns" $region [slow_arrival [get_pins [$gate getName]/GCLK]]]
}
dict for {branch head} $heads {
  lassign [leaf_middle [dict get $leaves $branch]] middle early late
  puts [format "Clock tree: %-9s leaves at %.3f to %.3f ns" $branch $early $late]
}

# Keep the placed clock cells as built
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
global_connect

# Leave clk_fec to the stage's own tree command
# The stage calls clock_tree_synthesis once more after this hook. Restricted to clk_fec,
# that call builds the small east tree and leaves the clk_dsp trunk alone. A second call
# in one session stops with CTS-0065 unless it is given its own -wire_unit.
set ::env(CTS_ARGS) [list \
  -clk_nets [[[$block findBTerm clk_fec] getNet] getName] \
  -wire_unit 20 \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets]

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

# Snap a cell into the row nearest a point
proc place_clock_cell {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dx [expr {max(0, [$box xMin] - $x, $x + $width - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax] + 1)}]
    if {$best eq "" || $dx + $dy < $best_distance} {
      set best $row
      set best_distance [expr {$dx + $dy}]
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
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
# Take each gate's enable straight from its flop again
# Placement repair can split a far gate off the flop's net with a slew buffer. The flop
# moves beside the gate below, so the buffer is taken out and the gate rejoins the flop.
dict for {region gate} $gates {
  set enable [$gate findITerm GATE]
  set driver [[$enable getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {__(buf|clkbuf)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set buffer_name [$buffer getName]
    set source [[$buffer findITerm A] getNet]
    set output_net [$driver getNet]
    $enable disconnect
    $enable connect $source
    if {[llength [$output_net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
    }
    puts "Clock tree: [$gate getName] takes its enable from [$source getName], past $buffer_name"
    set driver [$source getFirstOutput]
  }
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
set rows [dict create sram 3 shadow 2 predictor 1 trunk 0 ungated -1 buffer -2 main -3]
proc root_row {rows name root_y row_height} {
  return [expr {$root_y + [dict get $rows $name] * $row_height + $row_height / 2}]
}

# Chain the trunk from the pin to the root
# A buffer stage costs about 0.4 ns at the slow corner and 1,000 um of met3 only about
# 20 ps, and the trees below the gates need about 2.6 ns of the 3.5 ns. One buffer just
# inside the core above the pin therefore drives the whole line to the four gates and the
# ungated heads, and one more goes in for every further 1,200 um.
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
    set output_net [add_clock_net clk_dsp_trunk_${index}_net]
  }
  set buffer [add_clock_buffer sky130_fd_sc_hd__clkbuf_16 clk_dsp_trunk_$index $input_net $output_net]
  set y [expr {$trunk_start + ($index - 1) * ($trunk_end - $trunk_start) / $trunk_count}]
  place_clock_cell $buffer $trunk_x $y
  lappend clock_cells $buffer
  set input_net $output_net
}
puts [format "Clock tree: %d trunk buffers, line from %.2f to %.2f um at x %.2f um" $trunk_count \
  [expr {double($trunk_start) / $dbu}] [expr {double($trunk_end) / $dbu}] [expr {double($trunk_x) / $dbu}]]

# Place the gates and their enable flops at the root
set gap [expr {4 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set branch_x [expr {$trunk_x + $gap}]
set sources {}
dict for {region gate} $gates {
  set y [root_row $rows $region $root_y $row_height]
  place_clock_cell $gate $branch_x $y
  set flop [dict get $enable_flops $region]
  place_clock_cell $flop [expr {$trunk_x - $gap - [[$flop getMaster] getWidth]}] $y
  dict set sources $region $gate
  lappend clock_cells $gate
}

# Give the gated branches head buffers in front of their trees
# A head drives the long net out to its tree, so its gate sees a light load, and the delay
# section goes in front of it, which keeps every gate output at the same latency.
set heads {}
set tree_nets {}
foreach branch {shadow main predictor buffer} {
  set source [dict get $sources $branch]
  set source_net [[$source getFirstOutput] getNet]
  set tree_net [add_clock_net clk_${branch}_tree]
  move_loads $source_net $tree_net
  set head [add_clock_buffer sky130_fd_sc_hd__clkbuf_16 clk_${branch}_head $source_net $tree_net]
  place_clock_cell $head [expr {[[$source getBBox] xMax] + $gap}] [root_row $rows $branch $root_y $row_height]
  dict set heads $branch $head
  dict set tree_nets $branch $tree_net
  lappend clock_cells $head
}

# Find the ungated clusters
# One tree over the input, host, control and output stages spanned the whole band, and
# after routing its farthest leaves came 0.7 ns later than estimated. Every unit that holds
# at least a twentieth of the ungated loads seeds a cluster at its median cell, and
# nearest-centre rounds then settle the clusters on the placement as it stands.
proc cell_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc median_point {points} {
  set middle [expr {[llength $points] / 2}]
  return [list [lindex [lsort -integer [lmap point $points {lindex $point 0}]] $middle] \
    [lindex [lsort -integer [lmap point $points {lindex $point 1}]] $middle]]
}
set gate_clocks [lmap gate [dict values $gates] {$gate findITerm CLK}]
set ungated_loads {}
set unit_points {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal] || $iterm in $gate_clocks} {
    continue
  }
  lappend ungated_loads $iterm
  regexp {^([^./]+)} [[$iterm getInst] getName] -> unit
  dict lappend unit_points [regsub {^u_} $unit {}] [cell_centre $iterm]
}
set centres {}
dict for {unit points} $unit_points {
  if {20 * [llength $points] >= [llength $ungated_loads]} {
    dict set centres $unit [median_point $points]
  }
}
for {set round 1} {$round <= 10} {incr round} {
  set members {}
  foreach iterm $ungated_loads {
    lassign [cell_centre $iterm] x y
    set nearest ""
    dict for {name centre} $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $name
        set nearest_distance $distance
      }
    }
    dict lappend members $nearest $iterm
  }
  set moved [dict create]
  dict for {name iterms} $members {
    dict set moved $name [median_point [lmap iterm $iterms {cell_centre $iterm}]]
  }
  if {$moved eq $centres} {
    break
  }
  set centres $moved
}

# Give every ungated cluster its own head at the root
# The heads stand side by side in the ungated row. Their trees keep the tree builder's own
# root buffer, which repeats the long net out to the cluster, and the ungated branches can
# afford it because they have no gate stage. A single ungated driver in front of the heads
# brought the gate outputs about 0.05 ns earlier but widened the ungated leaves from 0.26 to
# 0.42 ns and the shadow, main and predictor spread from 0.307 to 0.326 ns.
set index 0
dict for {name iterms} $members {
  set branch ungated_$name
  set tree_net [add_clock_net clk_${branch}_tree]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set head [add_clock_buffer sky130_fd_sc_hd__clkbuf_16 clk_${branch}_head $root_net $tree_net]
  place_clock_cell $head [expr {$branch_x + $index * 40 * $dbu}] [root_row $rows ungated $root_y $row_height]
  lassign [dict get $centres $name] x y
  puts [format "Clock tree: %-16s %4d loads around %.0f, %.0f um" $branch [llength $iterms] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  dict set heads $branch $head
  dict set tree_nets $branch $tree_net
  lappend clock_cells $head
  incr index
}

# Give the SRAM clock pins a branch of their own
# In one tree with the buffer registers they came out up to 0.7 ns late. Their head hangs
# on the root net while the trees are built and moves to the buffer gate's output beside
# the buffer head afterwards, so that no tree takes it for a sink.
set sram_net [add_clock_net clk_sram_tree]
foreach iterm [[dict get $tree_nets buffer] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    $iterm connect $sram_net
  }
}
set sram_head [add_clock_buffer sky130_fd_sc_hd__clkbuf_16 clk_sram_head $root_net $sram_net]
place_clock_cell $sram_head $branch_x [root_row $rows sram $root_y $row_height]
dict set heads sram $sram_head
dict set tree_nets sram $sram_net
lappend clock_cells $sram_head

# Build the SRAM branch by hand
# The tree builder gave the eight SRAMs two leaf buffers, each driving four clock pins in
# both rows, and after routing the pins of banks 2, 3, 6 and 7 came about 0.3 ns later
# than estimated. Each pair of SRAMs now gets a clkbuf_16 at its shared channel, and each
# row a clkbuf_16 in the middle channel at the band edge that drives the row's pairs.
set pairs {}
foreach iterm [$sram_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [$iterm getBBox]
  set side [expr {[$box yMin] > ($band_bottom + $band_top) / 2 ? "north" : "south"}]
  dict lappend pairs $side [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {side pins} $pairs {
  set row_net [add_clock_net clk_sram_${side}_net]
  set row_y [expr {$side eq "north" ? $band_top - $row_height : $band_bottom}]
  set row_buffer [add_clock_buffer sky130_fd_sc_hd__clkbuf_16 clk_sram_$side $sram_net $row_net]
  place_clock_cell $row_buffer $trunk_x $row_y
  lappend clock_cells $row_buffer
  set pins [lsort -integer -index 1 $pins]
  set index 0
  while {[llength $pins]} {
    set first [lindex $pins 0 1]
    set pair {}
    while {[llength $pins] && [lindex $pins 0 1] - $first < 200 * $dbu} {
      set pins [lassign $pins pin]
      lappend pair $pin
    }
    set name clk_sram_${side}_[incr index]
    set pair_net [add_clock_net ${name}_net]
    set pair_buffer [add_clock_buffer sky130_fd_sc_hd__clkbuf_16 $name $row_net $pair_net]
    foreach pin $pair {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $pair_net
    }
    set x [expr {[::tcl::mathop::+ {*}[lmap pin $pair {lindex $pin 1}]] / [llength $pair]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap pin $pair {lindex $pin 2}]] / [llength $pair]}]
    place_clock_cell $pair_buffer $x [expr {min(max($y, $band_bottom), $band_top - $row_height)}]
    lappend clock_cells $pair_buffer
  }
  puts "Clock tree: SRAM row $side gets $index pair buffers"
}

# Hold the root cells where they are while the trees are built
# The tree builder moves an unfixed driver of a listed net over to its tree.
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}

# Build the trees
# Listing the nets keeps the trunk and the gates as placed. Every branch gets the same
# options, and the leaf stages and delay sections balance them afterwards. Dummy loads
# are left out because the tree builder takes their cell from the fast library, which
# has no physical master in a two-corner session (CTS-0118).
clock_tree_synthesis \
  -clk_nets [lmap net [dict values [dict remove $tree_nets sram]] {$net getName}] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -no_insertion_delay \
  -dont_use_dummy_load \
  -apply_ndr none \
  -repair_clock_nets
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
[$sram_head findITerm A] disconnect
[$sram_head findITerm A] connect [[[dict get $gates buffer] findITerm GCLK] getNet]

# Let each gated head drive the first level of its tree
# The tree builder puts a root buffer of its own in the middle of each region, one long
# wire away from the head. Each stage costs 0.35 to 0.45 ns at the slow corner, and that
# extra stage put the latest leaves of the first gated trees past 3.8 ns, so the head
# now drives the wire and the first level itself.
foreach branch {shadow main predictor buffer} {
  set net [dict get $tree_nets $branch]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  if {[$root findITerm X] eq "NULL" || [$root findITerm A] ne [lindex $loads 0]} {
    continue
  }
  set root_net [[$root findITerm X] getNet]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "Clock tree: $branch head drives the first level, [$root getName] taken out"
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
}

# Legalize the new buffers before measuring
# The tree builder leaves some buffers over the SRAMs, and a stage put beside one of those
# would land in a row far away.
detailed_placement
estimate_parasitics -placement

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

# Share out the loads of heavy tree stages
# Some buffers of the tree builder drive 15 to 17 leaf buffers with 0.4 ns of slew at ss,
# and their leaves were the latest of the main tree by 0.2 ns. One leaf net in u_input
# spanned 220 um and reached 164 ps of slew at tt after routing, against 86 ps estimated.
# Each buffer of the tree builder below the first level whose output slew passes 0.35 ns,
# or whose clock pins span more than 200 um (half perimeter), gets a twin on the same
# input net, and the two split its loads across the longer side of their bounding box, so
# that no level is added. Every twin loads the net above it. With twins for every stage
# over 0.3 ns and every leaf net over 120 um, in two rounds, the nets above grew heavy in
# turn and the gated trees came out 0.2 to 0.3 ns later, so this is done once.
proc load_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}
proc heavy_stages {tree_nets buffer_masters limit} {
  set heavy {}
  dict for {branch net} $tree_nets {
    set pending [list $net]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      set loads 0
      set leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {[[$inst getMaster] getName] in $buffer_masters && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        } else {
          set leaf 1
        }
      }
      set output [$net getFirstOutput]
      if {$loads < 2 || $output eq "NULL" || ![string match clkbuf_* [[$output getInst] getName]]} {
        continue
      }
      set driver [$output getInst]
      if {[[$driver findITerm A] getNet] in [dict values $tree_nets]} {
        continue
      }
      if {($loads >= 4 && [get_property [get_pins [$driver getName]/X] slew_max] > $limit) \
          || ($leaf && [load_span $net] > 200)} {
        lappend heavy $driver
      }
    }
  }
  return $heavy
}
sta::find_timing
set heavy [heavy_stages $tree_nets $buffer_masters 0.35]
foreach driver $heavy {
  set net [[$driver findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set twin_net [add_clock_net [$driver getName]_twin_net]
  set twin [add_clock_buffer [[$driver getMaster] getName] [$driver getName]_twin \
    [[$driver findITerm A] getNet] $twin_net]
  foreach load [lrange $loads $half end] {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $twin_net
  }
  foreach inst [list $driver $twin] part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set x [expr {[::tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part]}]
    place_clock_cell $inst $x $y
  }
}
detailed_placement
estimate_parasitics -placement
puts "Clock tree: [llength $heavy] heavy tree stages got a twin"

# Group the clock pins below a net by the buffer that drives them
proc leaf_groups {net buffer_masters heads} {
  set groups {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver [[$net getFirstOutput] getInst]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || $inst in $heads} {
        continue
      }
      set output [$inst getFirstOutput]
      if {[[$inst getMaster] getName] in $buffer_masters && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      } else {
        dict lappend groups $driver [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $groups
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

# Earliest and latest arrival over a list of pins
proc window {pins} {
  set times [lmap pin $pins {slow_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Find the clock input of a buffer or gate
proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

# Put a stage in front of a cell's clock input
# The output net is named apart from the stage, because nets and instances share one name
# space in the written Verilog, and Verilator rejected 721 such pairs in r8b's netlist.
proc add_stage {inst master name} {
  set input [clock_input $inst]
  set net [add_clock_net ${name}_net]
  set stage [add_clock_buffer $master $name [$input getNet] $net]
  $input disconnect
  $input connect $net
  set box [$inst getBBox]
  place_clock_cell $stage [expr {[$box xMin] - [[$stage getMaster] getWidth]}] [expr {([$box yMin] + [$box yMax]) / 2}]
  return $stage
}

# Put stages between a leaf buffer and its clock pins
# A buffer that drives further buffers as well as clock pins gets its stages behind it,
# in front of those pins only, so the rest of its subtree keeps its timing. A clkbuf_16
# then drives the pins, and the chosen stages go in front of it.
proc add_leaf_stages {driver pins masters name buffer_masters} {
  set mixed 0
  foreach iterm [[[$driver getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $buffer_masters} {
      set mixed 1
    }
  }
  set stages {}
  if {$mixed} {
    set masters [linsert $masters 0 sky130_fd_sc_hd__clkbuf_16]
  }
  foreach master $masters {
    if {$mixed && ![llength $stages]} {
      set net [add_clock_net $name[llength $stages]_net]
      set stage [add_clock_buffer $master $name[llength $stages] [[$driver getFirstOutput] getNet] $net]
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $net
      }
      set box [$driver getBBox]
      place_clock_cell $stage [expr {[$box xMax]}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[llength $stages]} {
      set stage [add_stage [lindex $stages 0] $master $name[llength $stages]]
    } else {
      set stage [add_stage $driver $master $name[llength $stages]]
    }
    set stages [linsert $stages 0 $stage]
  }
  return $stages
}

# Take a stage out again
proc remove_stage {stage} {
  set output_net [[$stage findITerm X] getNet]
  set input_net [[$stage findITerm A] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output_net
}

# Group each branch's clock pins by leaf buffer
set groups {}
dict for {branch net} $tree_nets {
  dict set groups $branch [leaf_groups $net $buffer_masters [dict values $heads]]
}

# Measure the stage cells in front of one leaf buffer
# A stage also sharpens the slew into the leaf buffer, so it adds less than its own delay.
# The figures from one leaf buffer of the main tree stand for every leaf buffer.
set stage_masters {
  sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__dlymetal6s2s_1
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_2
}
set sample [lindex [dict keys [dict get $groups main]] 0]
set sample_pin [lindex [dict get $groups main $sample] 0]
sta::worst_slack_cmd max
set bare [slow_arrival $sample_pin]
set stage_delays {}
foreach master $stage_masters {
  set stage [add_stage $sample $master clk_sample_stage]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict set stage_delays $master [expr {[slow_arrival $sample_pin] - $bare}]
  remove_stage $stage
}
estimate_parasitics -placement
puts "Clock tree: stage delays [join [lmap {master delay} $stage_delays {format %.3f $delay}] { }] ns"

# List one- and two-stage choices
set choices [list [list 0.0]]
foreach first $stage_masters {
  lappend choices [list [dict get $stage_delays $first] $first]
  foreach second [lrange $stage_masters [lsearch $stage_masters $first] end] {
    lappend choices [list [expr {[dict get $stage_delays $first] + [dict get $stage_delays $second]}] $first $second]
  }
}

# Bring every leaf buffer up to the latest of its tree
# Each early leaf buffer gets the one or two stages that land it nearest 50 ps under the
# latest leaf without passing it.
sta::worst_slack_cmd max
set leaf_count 0
set leaf_stages {}
set leaf_plans {}
set latests {}
dict for {branch branch_groups} $groups {
  set lates {}
  dict for {driver pins} $branch_groups {
    if {[[$driver getMaster] getName] in $buffer_masters && $driver ni $clock_cells} {
      dict set lates $driver [lindex [window $pins] 1]
    }
  }
  if {![dict size $lates]} {
    continue
  }
  set latest [tcl::mathfunc::max {*}[dict values $lates]]
  set added 0
  dict for {driver late} $lates {
    set pins [dict get $branch_groups $driver]
    set best {0.0}
    set best_miss [expr {abs($latest - 0.05 - $late)}]
    foreach choice $choices {
      set arrival [expr {$late + [lindex $choice 0]}]
      if {$arrival <= $latest + 0.02 && abs($latest - 0.05 - $arrival) < $best_miss} {
        set best $choice
        set best_miss [expr {abs($latest - 0.05 - $arrival)}]
      }
    }
    if {[llength $best] > 1} {
      set stages [add_leaf_stages $driver $pins [lrange $best 1 end] clk_${branch}_leaf_[incr leaf_count]_ $buffer_masters]
      dict set leaf_stages $driver $stages
      dict set leaf_plans $driver [list $branch $late [lindex $best 0]]
      incr added [llength $stages]
    }
  }
  dict set latests $branch $latest
  puts [format "Clock tree: %-9s %d leaf stages for %d leaf buffers up to %.3f ns" $branch $added \
    [dict size $lates] $latest]
}
estimate_parasitics -placement

# Choose the stages again where they missed
# A stage adds a little more or less behind one leaf buffer than behind the sample,
# depending on the slew into it. Each leaf buffer that lands outside 120 ps under to
# 20 ps over its tree's latest leaf gets its stages chosen again from the table, scaled
# by what its own stages added.
sta::worst_slack_cmd max
set retuned 0
dict for {driver stages} $leaf_stages {
  lassign [dict get $leaf_plans $driver] branch late planned
  set latest [dict get $latests $branch]
  set pins [dict get $groups $branch $driver]
  set actual [expr {[lindex [window $pins] 1] - $late}]
  if {abs($late + $actual - ($latest - 0.05)) < 0.07} {
    continue
  }
  set scale [expr {$actual / $planned}]
  set best {0.0}
  set best_miss [expr {abs($latest - 0.05 - $late)}]
  foreach choice $choices {
    set arrival [expr {$late + $scale * [lindex $choice 0]}]
    if {$arrival <= $latest + 0.02 && abs($latest - 0.05 - $arrival) < $best_miss} {
      set best $choice
      set best_miss [expr {abs($latest - 0.05 - $arrival)}]
    }
  }
  foreach stage [lreverse $stages] {
    remove_stage $stage
  }
  dict set leaf_stages $driver {}
  if {[llength $best] > 1} {
    dict set leaf_stages $driver \
      [add_leaf_stages $driver $pins [lrange $best 1 end] clk_${branch}_leaf_[incr leaf_count]_ $buffer_masters]
  }
  incr retuned
}
puts "Clock tree: stages chosen again for $retuned leaf buffers"
estimate_parasitics -placement

# Take stages out where a leaf buffer still passes its tree's latest leaf
set trimmed 0
dict for {driver stages} $leaf_stages {
  lassign [dict get $leaf_plans $driver] branch late planned
  set latest [dict get $latests $branch]
  set pins [dict get $groups $branch $driver]
  foreach stage $stages {
    sta::worst_slack_cmd max
    if {[lindex [window $pins] 1] <= $latest + 0.03} {
      break
    }
    remove_stage $stage
    dict set leaf_stages $driver [lrange [dict get $leaf_stages $driver] 1 end]
    incr trimmed
  }
}
puts "Clock tree: $trimmed leaf stages taken out again"
estimate_parasitics -placement

# Top up leaf buffers that stay early
# A leaf buffer whose clock pins still land more than 100 ps under its tree's first
# latest leaf, less 50 ps, gets one more stage in front, the one whose measured delay
# fills the gap best. Each round starts from estimated parasitics, so that the stages of
# one round load the nets of the next. The goal stays where the first pass put it,
# because a goal taken again from each round's latest leaf crept up by 0.19 ns in the
# predictor tree and took the shadow and main trees along.
for {set round 1} {$round <= 3} {incr round} {
  sta::worst_slack_cmd max
  set added 0
  dict for {branch branch_groups} $groups {
    if {![dict exists $latests $branch]} {
      continue
    }
    set lates {}
    dict for {driver pins} $branch_groups {
      if {[[$driver getMaster] getName] in $buffer_masters && $driver ni $clock_cells} {
        dict set lates $driver [lindex [window $pins] 1]
      }
    }
    set goal [expr {[dict get $latests $branch] - 0.05}]
    dict for {driver late} $lates {
      set pins [dict get $branch_groups $driver]
      set shortfall [expr {$goal - $late}]
      if {$shortfall < 0.1} {
        continue
      }
      set best ""
      set best_miss $shortfall
      dict for {master delay} $stage_delays {
        if {$delay <= $shortfall + 0.07 && abs($shortfall - $delay) < $best_miss} {
          set best $master
          set best_miss [expr {abs($shortfall - $delay)}]
        }
      }
      if {$best eq ""} {
        continue
      }
      set stages [expr {[dict exists $leaf_stages $driver] ? [dict get $leaf_stages $driver] : {}}]
      set name clk_${branch}_leaf_[incr leaf_count]_
      if {[llength $stages]} {
        set stages [linsert $stages 0 [add_stage [lindex $stages 0] $best ${name}0]]
      } else {
        set stages [add_leaf_stages $driver $pins [list $best] $name $buffer_masters]
        dict set leaf_plans $driver [list $branch $late [dict get $stage_delays $best]]
      }
      dict set leaf_stages $driver $stages
      incr added
    }
  }
  estimate_parasitics -placement
  puts "Clock tree: round $round added $added stages to early leaf buffers"
  if {!$added} {
    break
  }
}

# Legalize the stages before measuring the trees
# Stages go in beside the cells that they drive and overlap other cells until they are
# legalized. Measured before the stage's own legalization, the hook read the matching of
# the shadow, main and predictor leaves 80 ps better than the trunk report did after it.
detailed_placement
estimate_parasitics -placement

# Measure each tree from its head input to its leaves
set target 3.5
sta::worst_slack_cmd max
set leaves {}
set tree_delays {}
set natural {}
set centred {}
dict for {branch head} $heads {
  dict set leaves $branch [concat {*}[dict values [dict get $groups $branch]]]
  lassign [window [dict get $leaves $branch]] early late
  set input [clock_input $head]
  dict set tree_delays $branch [expr {$late - [slow_arrival [get_pins "[$head getName]/[[$input getMTerm] getName]"]]}]
  dict set natural $branch $late
  dict set centred $branch [expr {min($target + ($late - $early) / 2, 3.7)}]
  puts [format "Clock tree: %-9s %5d leaves at %.3f to %.3f ns before its delay section" $branch \
    [llength [dict get $leaves $branch]] $early $late]
}

# Set each branch's goal for its latest leaf
# Each branch aims to centre its leaves on 3.5 ns, the middle of the window, which leaves
# room for the trees to move after routing. No latest leaf is aimed past 3.7 ns, so a
# wide tree is trimmed from above rather than pushed out of the window. The shadow, main
# and predictor leaves must match, and sections only add delay, so these three aim their
# latest leaves at the latest of their goals and of their latest leaves as the trees left
# them, but not past 3.75 ns.
set targets {}
set matched {}
foreach branch {shadow main predictor} {
  lappend matched [dict get $centred $branch] [dict get $natural $branch]
}
set matched_target [expr {min([tcl::mathfunc::max {*}$matched], 3.75)}]
dict for {branch head} $heads {
  dict set targets $branch [expr {$branch in {shadow main predictor} ? $matched_target : [dict get $centred $branch]}]
}

# Fill each delay section
# Each section takes the one or two stages from the table of measured stage delays that
# bring the branch's latest leaf nearest its goal without passing it. Each round then
# measures every branch on freshly estimated parasitics and chooses its section again,
# scaled by what the section actually added. Sections that were tuned by swapping cells
# between estimates came out up to 0.4 ns late once the parasitics were estimated again.
proc add_section {head masters name gap} {
  set box [$head getBBox]
  set stages {}
  foreach master $masters {
    set stage [add_stage $head $master $name[expr {[llength $stages] + 1}]]
    place_clock_cell $stage [expr {[$box xMax] + $gap * 3 * ([llength $stages] + 1)}] [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend stages $stage
  }
  return $stages
}
proc choose_stages {need choices scale} {
  set best {0.0}
  set best_miss [expr {abs($need)}]
  foreach choice $choices {
    set delay [expr {$scale * [lindex $choice 0]}]
    if {$delay <= $need + 0.02 && abs($need - $delay) < $best_miss} {
      set best $choice
      set best_miss [expr {abs($need - $delay)}]
    }
  }
  return $best
}
set sections {}
set planned_sections {}
set scales {}
dict for {branch head} $heads {
  set need [expr {[dict get $targets $branch] - [dict get $natural $branch]}]
  set choice [choose_stages $need $choices 1.0]
  dict set sections $branch [add_section $head [lrange $choice 1 end] clk_${branch}_delay_ $gap]
  dict set planned_sections $branch [lindex $choice 0]
  dict set scales $branch 1.0
}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set changed 0
  dict for {branch head} $heads {
    set late [lindex [window [dict get $leaves $branch]] 1]
    set goal [dict get $targets $branch]
    if {abs($late - $goal) <= 0.04} {
      continue
    }
    set added [expr {$late - [dict get $natural $branch]}]
    set planned [dict get $planned_sections $branch]
    if {$planned > 0.05 && $added > 0.05} {
      dict set scales $branch [expr {$added / $planned}]
    }
    set need [expr {$goal - [dict get $natural $branch]}]
    set choice [choose_stages $need $choices [dict get $scales $branch]]
    if {[lindex $choice 0] == $planned} {
      continue
    }
    foreach stage [lreverse [dict get $sections $branch]] {
      remove_stage $stage
    }
    dict set sections $branch [add_section $head [lrange $choice 1 end] clk_${branch}_delay_$round $gap]
    dict set planned_sections $branch [lindex $choice 0]
    incr changed
  }
  puts "Clock tree: round $round chose $changed delay sections again"
  if {!$changed} {
    break
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {branch head} $heads {
  set stages [dict get $sections $branch]
  set clock_cells [concat $clock_cells $stages]
  puts [format "Clock tree: %-9s delay section of %d stages (%s), latest leaf %.3f ns from its goal" $branch \
    [llength $stages] [join [lmap stage $stages {regsub {^sky130_fd_sc_hd__} [[$stage getMaster] getName] {}}] " "] \
    [expr {[lindex [window [dict get $leaves $branch]] 1] - [dict get $targets $branch]}]]
}

# Shorten leaf stages that still pass the goal
# Stages chosen against the tree before the delay sections can land a leaf buffer late
# once every net has its final load. Each round, with the parasitics estimated again
# first, gives the outermost stage of every leaf buffer whose clock pins pass its
# branch's goal by more than 30 ps the cell that takes out just that excess, or takes the
# stage out where no cell is short enough. Taking whole stages out can leave a leaf buffer
# 0.2 ns or more early. A stage that drives clock pins itself is only taken out, never
# swapped, so that no delay cell ends up driving a leaf net.
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set shortened 0
  set removed 0
  dict for {driver stages} $leaf_stages {
    if {![llength $stages]} {
      continue
    }
    set branch [lindex [dict get $leaf_plans $driver] 0]
    set pins [dict get $groups $branch $driver]
    set excess [expr {[lindex [window $pins] 1] - [dict get $targets $branch]}]
    if {$excess <= 0.03} {
      continue
    }
    set stage [lindex $stages 0]
    set current [dict get $stage_delays [[$stage getMaster] getName]]
    set wanted [expr {$current - $excess - 0.02}]
    foreach iterm [[[$stage findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni $buffer_masters} {
        set wanted -1.0
      }
    }
    set best ""
    dict for {master delay} $stage_delays {
      if {$delay <= $wanted && ($best eq "" || $delay > [dict get $stage_delays $best])} {
        set best $master
      }
    }
    if {$best ne ""} {
      replace_cell [get_cells [$stage getName]] [lindex [get_lib_cells */$best] 0]
      incr shortened
    } else {
      remove_stage $stage
      dict set leaf_stages $driver [lrange $stages 1 end]
      incr removed
    }
  }
  puts "Clock tree: round $round shortened $shortened and took out $removed late leaf stages"
  if {!$shortened && !$removed} {
    break
  }
}

# Trim each branch with the size of its head
# The smallest delay stage adds 0.2 ns, which leaves a branch up to that much early. A
# clkbuf_8 or clkbuf_4 head, driving the same long net, fills part of the gap.
estimate_parasitics -placement
dict for {branch head} $heads {
  set goal [dict get $targets $branch]
  sta::worst_slack_cmd max
  set best sky130_fd_sc_hd__clkbuf_16
  set best_miss [expr {abs($goal - [lindex [window [dict get $leaves $branch]] 1])}]
  foreach master {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4} {
    replace_cell [get_cells [$head getName]] [lindex [get_lib_cells */$master] 0]
    sta::find_timing
    set late [lindex [window [dict get $leaves $branch]] 1]
    if {$late <= $goal + 0.02 && abs($goal - $late) < $best_miss} {
      set best $master
      set best_miss [expr {abs($goal - $late)}]
    }
  }
  replace_cell [get_cells [$head getName]] [lindex [get_lib_cells */$best] 0]
  if {$best ne "sky130_fd_sc_hd__clkbuf_16"} {
    puts "Clock tree: $branch head is now [regsub {^sky130_fd_sc_hd__} $best {}]"
  }
}

# Report the gate outputs and leaf windows
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {region gate} $gates {
  puts [format "Clock tree: %-9s gate output at %.3f ns" $region [slow_arrival [get_pins "[$gate getName]/GCLK"]]]
}
dict for {branch pins} $leaves {
  lassign [window $pins] early late
  puts [format "Clock tree: %-16s leaves at %.3f to %.3f ns" $branch $early $late]
}

# Report the slowest stage of each branch
dict for {branch net} $tree_nets {
  set pending [list $net]
  set worst 0.0
  set worst_name ""
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $buffer_masters} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      lappend pending [$output getNet]
      set slew [get_property [get_pins "[$inst getName]/[[$output getMTerm] getName]"] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_name [$inst getName]
      }
    }
  }
  puts [format "Clock tree: %-16s slowest stage %s, %.3f ns slew" $branch $worst_name $worst]
}

# Keep the placed clock cells as built
# Cells marked dont_touch are skipped by global_connect, so their supplies go on first.
global_connect
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}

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

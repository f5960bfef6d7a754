# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops by clock net
set flops_by_clock [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
    error "Scan: [$inst getName] ($master) has no scan twin"
  }
  if {![regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "Scan: [$inst getName] is already stitched"
  }
  if {![$inst isPlaced]} {
    error "Scan: [$inst getName] is not placed"
  }
  dict lappend flops_by_clock [[$inst findITerm CLK] getNet] $inst
  incr flop_count
}
puts "Scan: $flop_count scan flops on [dict size $flops_by_clock] clock nets"

# Trace each clock net back to its port
# The region of a flop is the clock gate nearest to it, or the bare port for ungated flops.
set region_of [dict create]
set domain_of [dict create]
dict for {clock_net flops} $flops_by_clock {
  set net $clock_net
  set gate ""
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "Scan: clock net [$net getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input ne "NULL" && $gate eq ""} {
      set gate [$driver getName]
    }
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "Scan: clock net [$net getName] cannot be traced through [$driver getName]"
    }
    set net [$input getNet]
  }
  set port [[lindex [$net getBTerms] 0] getName]
  set region [expr {$gate eq "" ? $port : $gate}]
  foreach flop $flops {
    dict set region_of $flop $region
    dict set domain_of $flop $port
  }
  puts "Scan: [llength $flops] flops on [$clock_net getName], region $region of $port"
}

# Read the synchronizer flops from the synthesized netlist
# Yosys keeps each cell's source line, and a kept module is named after its instance path.
set netlist_file [expr {[info exists ::env(SCAN_NETLIST)] ? $::env(SCAN_NETLIST) : "$::env(RESULTS_DIR)/1_2_yosys.v"}]
set netlist [open $netlist_file]
set sync_names [dict create]
set module_path ""
set from_sync 0
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\?(\S+)} $line -> module]} {
    set module_path [expr {[regexp {\$[^.]+\.(\S+)$} $module -> path] ? "$path." : ""}]
    set from_sync 0
  } elseif {[regexp {^\s*\(\*.*\*\)\s*$} $line]} {
    if {[regexp {src = "[^"]*/hsa_(reset_)?sync\.sv:} $line]} {
      set from_sync 1
    }
  } else {
    if {$from_sync && [regexp {^\s*\S+\s+\\?(\S+)\s*\($} $line -> cell]} {
      dict set sync_names "$module_path$cell" 1
    }
    set from_sync 0
  }
}
close $netlist
puts "Scan: [dict size $sync_names] synchronizer cells in $netlist_file"

# Pair each first stage with the stage that it feeds
# The second stage follows the first in its chain, so that a first stage never ends a chain
# and its output reaches no flop but the second stage.
set synchronizer_flops [dict create]
dict for {flop region} $region_of {
  set name [string map {/ .} [regsub -all {\\(.)} [$flop getName] {\1}]]
  foreach sync_name [dict keys $sync_names] {
    if {$name eq $sync_name || [string match "*.$sync_name" $name]} {
      dict set synchronizer_flops $flop 1
    }
  }
}
set second_stage [dict create]
dict for {flop unused} $synchronizer_flops {
  foreach load [[[$flop findITerm Q] getNet] getITerms] {
    set other [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $synchronizer_flops $other]} {
      dict set second_stage $flop $other
    }
  }
}
set follower [dict create]
dict for {first second} $second_stage {
  dict set follower $second 1
  if {[dict get $domain_of $first] ne [dict get $domain_of $second]} {
    error "Scan: synchronizer [$first getName] feeds another clock"
  }
}
puts "Scan: [dict size $synchronizer_flops] synchronizer flops, [dict size $second_stage] first stages"
if {[dict size $synchronizer_flops] == 0 || [dict size $synchronizer_flops] != 2 * [dict size $second_stage]} {
  error "Scan: synchronizer stages do not pair up"
}

# Order each region along a Hilbert curve
# The curve keeps each cluster of flops together, such as the registers beside each SRAM.
# Rows swept across the whole region gave 12 % more link length on the placed block. A
# synchronizer pair moves as one unit at its first stage.
proc order_region {flops second_stage follower} {
  set units {}
  set x_min Inf
  set y_min Inf
  set size 1
  foreach flop $flops {
    if {[dict exists $follower $flop]} {
      continue
    }
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set members [list $flop]
    if {[dict exists $second_stage $flop]} {
      lappend members [dict get $second_stage $flop]
    }
    lappend units [list $x $y $members]
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
  }
  foreach unit $units {
    lassign $unit x y
    set size [expr {max($size, $x - $x_min + 1, $y - $y_min + 1)}]
  }
  set cells 1024
  set keyed {}
  foreach unit $units {
    lassign $unit x y members
    set column [expr {($x - $x_min) * $cells / $size}]
    set row [expr {($y - $y_min) * $cells / $size}]
    set distance 0
    for {set step [expr {$cells / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
      set right [expr {($column & $step) > 0}]
      set up [expr {($row & $step) > 0}]
      incr distance [expr {$step * $step * ((3 * $right) ^ $up)}]
      if {!$up} {
        if {$right} {
          set column [expr {$cells - 1 - $column}]
          set row [expr {$cells - 1 - $row}]
        }
        lassign [list $row $column] column row
      }
    }
    lappend keyed [list $distance $members]
  }
  set ordered {}
  foreach unit [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[lindex $unit 1]
  }
  return $ordered
}

# Split each clock into its chains
# Regions follow one another from south to north, and a cut never splits a synchronizer pair.
set chains_of_domain {clk_dsp {0 1 2 3 4 5 6} clk_fec {7}}
set chain_flops [dict create]
foreach domain [lsort -unique [dict values $domain_of]] {
  if {![dict exists $chains_of_domain $domain]} {
    error "Scan: flops on $domain have no chain"
  }
}
dict for {domain chains} $chains_of_domain {
  set regions [dict create]
  dict for {flop region} $region_of {
    if {[dict get $domain_of $flop] eq $domain} {
      dict lappend regions $region $flop
    }
  }
  set region_order {}
  dict for {region flops} $regions {
    set y_sum 0.0
    foreach flop $flops {
      set y_sum [expr {$y_sum + [[$flop getBBox] yMin]}]
    }
    lappend region_order [list $region [expr {$y_sum / [llength $flops]}]]
  }
  set sequence {}
  foreach entry [lsort -real -index 1 $region_order] {
    set region [lindex $entry 0]
    lappend sequence {*}[order_region [dict get $regions $region] $second_stage $follower]
  }
  set total [llength $sequence]
  set start 0
  set index 0
  foreach chain $chains {
    incr index
    set end [expr {($total * $index + [llength $chains] - 1) / [llength $chains]}]
    if {$end < $total && [dict exists $follower [lindex $sequence $end]]} {
      incr end
    }
    dict set chain_flops $chain [lrange $sequence $start [expr {$end - 1}]]
    set start $end
  }
}

# Stitch the chains
# A chain that passes from one clock region to another gets a lockup latch, open while the
# launching clock is low, because the skew between gated subtrees can exceed a flop's
# clock-to-output delay and break shift hold. The latch gives half a shift period instead.
set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set chain_file [expr {[info exists ::env(SCAN_CHAIN_FILE)] ? $::env(SCAN_CHAIN_FILE) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
set listing [open $chain_file w]
puts $listing "# chain order instance region"
dict for {chain flops} $chain_flops {
  set link_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set lockups 0
  set wire 0
  set order 0
  foreach flop $flops {
    set region [dict get $region_of $flop]

    # Add a lockup latch between regions
    if {$previous ne "" && $region ne [dict get $region_of $previous]} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm D] connect $link_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      puts $listing "$chain - $name [dict get $region_of $previous]"
      set link_net $latch_net
      incr lockups
    }

    # Connect scan data and enable
    [$flop findITerm SCD] connect $link_net
    [$flop findITerm SCE] connect $scan_enable
    puts $listing "$chain $order [regsub -all {\\(.)} [$flop getName] {\1}] $region"
    incr order

    # Take the output, naming it if the flop drives nothing
    set output [$flop findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_link_${chain}_$order"]
    }
    set link_net [$output getNet]
    if {$previous ne ""} {
      set wire [expr {$wire + abs([[$flop getBBox] xMin] - [[$previous getBBox] xMin]) \
        + abs([[$flop getBBox] yMin] - [[$previous getBBox] yMin])}]
    }
    set previous $flop
  }

  # Find the constant driver of the chain output
  # The RTL ties the output low, through a tie cell and any buffers after it.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set cone {}
  set net $out_net
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "Scan: scan_out\[$chain\] has no constant driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    lappend cone $driver
    if {[regexp {__conb_} $master]} {
      break
    }
    if {![regexp {__buf_} $master]} {
      error "Scan: scan_out\[$chain\] is driven by $master, not a constant"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }

  # Remove it, keeping a tie cell that drives other loads
  foreach driver $cone {
    set net [$driver getNet]
    if {$net ne $out_net && [llength [$net getITerms]] > 1} {
      break
    }
    $driver disconnect
    if {$net ne $out_net} {
      odb::dbNet_destroy $net
    }
    set inst [$driver getInst]
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }

  # Drive the chain output from the tail
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $link_net
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED

  puts [format "Scan: chain %d %5d flops %d lockups %s to %s, %.0f um of links" $chain [llength $flops] \
    $lockups [dict get $region_of [lindex $flops 0]] [dict get $region_of $previous] [expr {double($wire) / $dbu}]]
}
close $listing

puts "Scan: [llength [concat {*}[dict values $chain_flops]]] flops stitched, chain list in $chain_file"

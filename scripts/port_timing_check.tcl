# Port timing of the block model

set repository [file dirname [file dirname [file normalize [info script]]]]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
foreach name {VIEW_DB VIEW_DIR} {
  if {![info exists ::env($name)]} {
    puts "Port timing: set VIEW_DB and VIEW_DIR"
    exit 2
  }
}
set view_dir $::env(VIEW_DIR)
set work_dir $view_dir/port_timing
set sdc_file $repository/flow/constraints/coua_hsa_func.sdc

# The model and the routed block must agree within this margin, in ns. The model's
# checks are scalars, characterized at one input transition a pin, and its output arcs
# see lumped loads. A wrong clock latency shifts every port of its clock by the error.
set tolerance 0.075

# Reset pins are left out of the comparison. They are bounded by set_max_delay
# -ignore_clock_latency inside the block, while the model gives them a recovery arc
# against the clock, so the two slacks differ by the clock latency by construction.
set skipped {rst_dsp_n rst_fec_n}

# Slack of every signal port, one line a port
proc write_port_slacks {file_name skipped} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set channel [open $file_name w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $skipped || $name in {VDD VSS}} {
      continue
    }
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $channel [list $name [get_property $port direction] $setup $hold]
  }
  close $channel
}

# Time each corner in sessions of their own
if {![info exists ::env(PORT_ROLE)]} {
  file mkdir $work_dir
  set threads [expr {[info exists ::env(PORT_THREADS)] ? $::env(PORT_THREADS) : 4}]
  if {[info exists ::env(PORT_CORNERS)]} {
    set corners $::env(PORT_CORNERS)
  }
  set failed {}
  foreach corner $corners {
    set ::env(PORT_CORNER) $corner
    foreach role {block top} {
      set ::env(PORT_ROLE) $role
      puts "Port timing: $corner, $role session"
      if {[catch {exec openroad -no_init -no_splash -exit -threads $threads [info script] \
          > $work_dir/${corner}_$role.log 2>@1}]} {
        puts "Port timing: the $role session at $corner stopped, see $work_dir/${corner}_$role.log"
        lappend failed $corner
      }
    }
    if {$corner in $failed} {
      continue
    }

    # Compare the two sessions port by port
    set slacks {}
    foreach role {block top} {
      set channel [open $work_dir/${corner}_$role.txt]
      foreach line [split [string trim [read $channel]] \n] {
        lassign $line name direction setup hold
        dict set slacks $role $name [list $setup $hold]
      }
      close $channel
    }
    set report [open $work_dir/${corner}.txt w]
    puts $report [format "%-20s %10s %10s %10s %10s %8s %8s" port "block max" "model max" "block min" "model min" "diff max" "diff min"]
    set compared 0
    set misses 0
    set worst 0.0
    set worst_port ""
    dict for {name block} [dict get $slacks block] {
      if {![dict exists $slacks top $name]} {
        puts "Port timing: FAIL $corner $name is missing from the model"
        incr misses
        continue
      }
      set model [dict get $slacks top $name]
      set line [format "%-20s %10s %10s %10s %10s" $name [lindex $block 0] [lindex $model 0] [lindex $block 1] [lindex $model 1]]
      set verdict unconstrained
      foreach block_slack $block model_slack $model {
        set block_timed [expr {[string is double -strict $block_slack] && abs($block_slack) < 1e6}]
        set model_timed [expr {[string is double -strict $model_slack] && abs($model_slack) < 1e6}]
        if {!$block_timed && !$model_timed} {
          append line [format " %8s" -]
          continue
        }
        if {$block_timed != $model_timed} {
          append line [format " %8s" "one side"]
          set verdict FAIL
          continue
        }
        set difference [expr {$model_slack - $block_slack}]
        append line [format " %8.3f" $difference]
        if {abs($difference) > $tolerance} {
          set verdict FAIL
        } elseif {$verdict eq "unconstrained"} {
          set verdict PASS
        }
        if {abs($difference) > abs($worst)} {
          set worst $difference
          set worst_port $name
        }
      }
      puts $report "$line  $verdict"
      if {$verdict eq "unconstrained"} {
        continue
      }
      incr compared
      if {$verdict eq "FAIL"} {
        incr misses
        puts "Port timing: FAIL $corner $line"
      }
    }
    close $report
    puts [format "Port timing: %s, %d ports compared, worst difference %.3f ns at %s, %d over %.3f ns" \
      $corner $compared $worst $worst_port $misses $tolerance]
    if {$misses || !$compared} {
      lappend failed $corner
    }
  }
  if {[llength $failed]} {
    puts "PORT TIMING FAIL at [join [lsort -unique $failed] {, }] (tables in $work_dir)"
    exit 1
  }
  puts "PORT TIMING PASS at [join $corners {, }] within $tolerance ns"
  exit 0
}
set corner $::env(PORT_CORNER)
set role $::env(PORT_ROLE)

# Load the cell libraries of the corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Time the routed block's own ports
# The SPEF comes first, so that the SDC picks its reference registers on the extracted
# tree, and again after the SDC, because a load set after the parasitics is timed wrongly
# until they are read again. Derates are removed, because the model is written without.
if {$role eq "block"} {
  read_db $::env(VIEW_DB)
  set spef $view_dir/coua_hsa_$corner.spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  read_spef $spef
  unset_timing_derate
  write_port_slacks $work_dir/${corner}_block.txt $skipped
  puts "Port timing: block slacks written"
  exit 0
}

# Read the mean clock arrival that the budgets count from
set means {}
set channel [open $view_dir/coua_hsa_${corner}_clock.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^(clk_\S+)\s+\d+\s+\S+\s+\S+\s+(\S+)\s+\S+$} $line -> clock mean]} {
    dict set means $clock $mean
  }
}
close $channel
if {[lsort [dict keys $means]] ne {clk_dsp clk_fec}} {
  puts "Port timing: no mean arrival of clk_dsp and clk_fec in coua_hsa_${corner}_clock.txt"
  exit 1
}

# Build a small top around the model
# The top holds one register for each clock, clocked through a buffer whose delay is set
# to the block's mean arrival. It stands for a neighbour on that clock, so the SDC's
# at_mean_arrival finds it and the budgets count from the same point as in the block.
set channel [open $view_dir/coua_hsa.v]
set declarations {}
set connections {}
set ports {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(wire|sky130_|coua_|endmodule)} $line]} {
    break
  }
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $line -> direction range name]} {
    if {$name in {VDD VSS}} {
      continue
    }
    lappend ports $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
}
close $channel
set top_file $work_dir/coua_hsa_top.v
set channel [open $top_file w]
puts $channel "module coua_hsa_top ([join $ports {, }]);"
puts $channel [join $declarations \n]
dict for {clock mean} $means {
  puts $channel "  wire ${clock}_neighbour;"
  puts $channel "  sky130_fd_sc_hd__clkbuf_1 ${clock}_delay (.A($clock), .X(${clock}_neighbour));"
  puts $channel "  sky130_fd_sc_hd__dfxtp_1 ${clock}_register (.CLK(${clock}_neighbour), .D(1'b0), .Q());"
}
puts $channel "  coua_hsa u_coua_hsa ("
puts $channel [join $connections ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel

# Read the views and link the top
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $view_dir/coua_hsa.lef
read_liberty $view_dir/coua_hsa_$corner.lib
read_verilog $top_file
link_design coua_hsa_top

# Set each neighbour's clock delay
set sdf_file $work_dir/coua_hsa_top_$corner.sdf
set channel [open $sdf_file w]
puts $channel "(DELAYFILE (SDFVERSION \"3.0\") (DESIGN \"coua_hsa_top\") (TIMESCALE 1ns)"
dict for {clock mean} $means {
  puts $channel "  (CELL (CELLTYPE \"sky130_fd_sc_hd__clkbuf_1\") (INSTANCE ${clock}_delay)"
  puts $channel "    (DELAY (ABSOLUTE (IOPATH A X ($mean) ($mean)))))"
  puts "Port timing: $clock neighbour clocked at $mean ns"
}
puts $channel ")"
close $channel
read_sdf $sdf_file

# Time the top with the block's own constraints
set ::clock_tree_built 1
read_sdc $sdc_file
unset_timing_derate
write_port_slacks $work_dir/${corner}_top.txt $skipped
puts "Port timing: model slacks written"

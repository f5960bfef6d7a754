# Clock trunk report

set repository [file dirname [file dirname [file normalize [info script]]]]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
if {![info exists ::env(CLOCK_DB)]} {
  puts "Trunk report: set CLOCK_DB to the database to report on"
  exit 2
}

# Run each corner in a session of its own
# With several corners loaded, latencies from different corners can mix, so every corner
# gets a fresh openroad.
if {![info exists ::env(CLOCK_CORNER)]} {
  set missed {}
  foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec openroad -no_init -no_splash -exit -threads 4 [info script] >@ stdout 2>@ stderr}]} {
      lappend missed $corner
    }
  }
  if {[llength $missed]} {
    puts "Trunk report: FAIL at [join $missed {, }]"
    exit 1
  }
  puts "Trunk report: PASS at every corner"
  exit 0
}
set corner $::env(CLOCK_CORNER)
if {$corner ni $corners} {
  puts "Trunk report: CLOCK_CORNER must be one of [join $corners {, }]"
  exit 2
}

# Load the design at one corner
puts "Trunk report: reading $::env(CLOCK_DB) at $corner"
read_db $::env(CLOCK_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_SDC)]} {
  set sdc $::env(CLOCK_SDC)
} else {
  set sdc $repository/flow/constraints/coua_hsa_func.sdc
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
# A "{corner}" in CLOCK_SPEF stands for the corner name.
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef [string map [list "{corner}" $corner] $::env(CLOCK_SPEF)]
  puts "Trunk report: parasitics from $spef"
  read_spef $spef
} else {
  puts "Trunk report: parasitics estimated from placement"
  estimate_parasitics -placement
}

# List buffer and inverter masters
set block [ord::get_db_block]
set buffer_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      lappend buffer_masters [$master getName]
    }
  }
}

# Trace a clock from its port
# Each leaf is labelled with the regional gate above it, or "ungated", and each branch
# records how many buffers deep its tree runs.
proc trace_clock {port buffer_masters} {
  set leaves {}
  set gates {}
  set depths {}
  set pending [list [list [[[ord::get_db_block] findBTerm $port] getNet] ungated 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net branch depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # Antenna diodes hang on clock nets after routing; they take no clock
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set output [$inst getFirstOutput]
      set output_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {$master in $buffer_masters && $output_net ne "NULL"} {
        lappend pending [list $output_net $branch [expr {$depth + 1}]]
      } elseif {[string match *__sdlclkp_* $master] && [regexp {u_cg_([a-z]+)} [$inst getName] -> region]} {
        dict set gates $region [get_pins "[$inst getName]/GCLK"]
        lappend pending [list $output_net $region 0]
      } else {
        if {[[$inst getMaster] isBlock]} {
          set kind sram
        } elseif {[[$inst getMaster] isSequential]} {
          set kind register
        } else {
          set kind other
        }
        dict lappend leaves $branch [list [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $kind]
        dict set depths $branch [expr {max($depth, [dict exists $depths $branch] ? [dict get $depths $branch] : 0)}]
      }
    }
  }
  return [list $leaves $gates $depths]
}

# Rising clock arrival, midway between early and late, in ns
proc arrival {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      lappend times [[$paths next] arrival]
    }
    $paths finish
  }
  if {![llength $times]} {
    return -1.0
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}

# Earliest and latest arrival over a list of pins
proc window {pins} {
  if {![llength $pins]} {
    return {-1.0 -1.0}
  }
  set times [lmap pin $pins {arrival $pin}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Judge one figure
set checks 0
set misses 0
proc judge {label value low high unit} {
  global checks misses
  incr checks
  if {$value >= $low && $value <= $high} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr misses
  }
  if {$low <= -1e9} {
    set target "at most $high"
  } elseif {$high >= 1e9} {
    set target "at least $low"
  } else {
    set target "$low to $high"
  }
  puts [format "%s  %-40s %8.3f %s  (target %s)" $verdict $label $value $unit $target]
}

# Trace both clocks
puts "Trunk report: tracing clk_dsp and clk_fec"
sta::worst_slack_cmd max
lassign [trace_clock clk_dsp $buffer_masters] leaves gates depths
lassign [trace_clock clk_fec $buffer_masters] fec_leaves fec_gates fec_depths
set branches {shadow main predictor buffer ungated}

# Tabulate each branch
puts ""
puts [format "%-10s %9s %8s %8s %8s %8s %6s" branch "gate out" leaves first last skew depth]
set figures {}
set all_pins {}
foreach branch $branches {
  set gate_out [expr {[dict exists $gates $branch] ? [arrival [dict get $gates $branch]] : -1.0}]
  set pins {}
  if {[dict exists $leaves $branch]} {
    set pins [lmap leaf [dict get $leaves $branch] {lindex $leaf 0}]
  }
  if {[llength $pins]} {
    lassign [window $pins] first last
  } else {
    lassign {-1.0 -1.0} first last
  }
  set depth [expr {[dict exists $depths $branch] ? [dict get $depths $branch] : 0}]
  dict set figures $branch [list $gate_out [llength $pins] $first $last $depth]
  set all_pins [concat $all_pins $pins]
  puts [format "%-10s %9s %8d %8.3f %8.3f %8.3f %6d" $branch \
    [expr {$branch eq "ungated" ? "-" : [format %.3f $gate_out]}] [llength $pins] $first $last \
    [expr {$last - $first}] $depth]
}

# List the SRAM clock pins
puts ""
set srams {}
dict for {branch items} $leaves {
  foreach leaf $items {
    lassign $leaf pin kind
    if {$kind eq "sram"} {
      dict set srams [get_full_name $pin] [list $branch [arrival $pin]]
    }
  }
}
foreach name [lsort -dictionary [dict keys $srams]] {
  lassign [dict get $srams $name] branch time
  puts [format "%-50s %-8s %8.3f" $name $branch $time]
}

# Count the gated flops
set gated 0
set ungated 0
dict for {branch items} $leaves {
  foreach leaf $items {
    lassign $leaf pin kind
    if {$kind ne "register"} {
      continue
    }
    if {$branch eq "ungated"} {
      incr ungated
    } else {
      incr gated
    }
  }
}
set share [expr {$gated + $ungated ? 100.0 * $gated / ($gated + $ungated) : 0.0}]
puts ""
puts [format "clk_dsp registers: %d behind a regional gate, %d ungated" $gated $ungated]

# Judge the tree
# The latency window and the gate outputs are defined at the slow corner. Skew and leaf
# matching hold at the slow and fast corners, and the gated share at every corner.
puts ""
set huge 1e12
foreach branch $branches {
  judge "$branch tree depth" [lindex [dict get $figures $branch] 4] 1 $huge levels
}
if {$corner eq "ss_100C_1v60"} {
  foreach branch {shadow main predictor buffer} {
    judge "$branch gate output" [lindex [dict get $figures $branch] 0] 0.8 1.3 ns
  }
  foreach branch $branches {
    lassign [dict get $figures $branch] gate_out count first last
    judge "$branch first leaf" $first 3.2 3.8 ns
    judge "$branch last leaf" $last 3.2 3.8 ns
  }
  foreach name [lsort -dictionary [dict keys $srams]] {
    judge "[regsub {/u_macro/clk0$} $name {}] clock pin" [lindex [dict get $srams $name] 1] 3.2 3.8 ns
  }
}

# Judge skew and matching
set matched {}
foreach branch {shadow main predictor} {
  if {[dict exists $leaves $branch]} {
    set matched [concat $matched [lmap leaf [dict get $leaves $branch] {lindex $leaf 0}]]
  }
}
lassign [window $matched] matched_first matched_last
lassign [window $all_pins] dsp_first dsp_last
set fec_pins {}
dict for {branch items} $fec_leaves {
  set fec_pins [concat $fec_pins [lmap leaf $items {lindex $leaf 0}]]
}
lassign [window $fec_pins] fec_first fec_last
puts [format "clk_fec: %d leaves at %.3f to %.3f ns" [llength $fec_pins] $fec_first $fec_last]
if {$corner in {ss_100C_1v60 ff_n40C_1v95}} {
  set matching_limit [dict get {ss_100C_1v60 0.3 ff_n40C_1v95 0.15} $corner]
  foreach branch $branches {
    lassign [dict get $figures $branch] gate_out count first last
    judge "$branch skew" [expr {$last - $first}] -$huge 0.6 ns
  }
  judge "clk_dsp skew" [expr {$dsp_last - $dsp_first}] -$huge 0.6 ns
  judge "shadow, main and predictor matching" [expr {$matched_last - $matched_first}] -$huge $matching_limit ns
  judge "clk_fec skew" [expr {$fec_last - $fec_first}] -$huge 0.5 ns
} else {
  puts [format "INFO  %-40s %8.3f ns" "clk_dsp skew" [expr {$dsp_last - $dsp_first}]]
  puts [format "INFO  %-40s %8.3f ns" "shadow, main and predictor matching" [expr {$matched_last - $matched_first}]]
  puts [format "INFO  %-40s %8.3f ns" "clk_fec skew" [expr {$fec_last - $fec_first}]]
}
judge "clk_dsp registers behind a gate" $share 70.0 $huge %

# Judge the gate enables
# The setup slack at each GATE pin is taken with the constraints' derates and uncertainty.
if {$corner eq "ss_100C_1v60"} {
  foreach branch {shadow main predictor buffer} {
    set gate_pin [get_pins [regsub {/GCLK$} [get_full_name [dict get $gates $branch]] /GATE]]
    judge "$branch enable setup slack" [get_property $gate_pin slack_max] 0.0 $huge ns
  }
}

# Sum up
if {$misses} {
  puts "Trunk report: $corner FAIL, $misses of $checks checks missed"
  exit 1
}
puts "Trunk report: $corner PASS, $checks checks"
exit 0

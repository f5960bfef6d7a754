# Probe: the latest clk_dsp leaves of each gated branch and the stages above them
# Reads a database (PROBE_DB) with its parasitics (PROBE_SPEF) at ss_100C_1v60 and, for
# the shadow, main, predictor and buffer branches, prints the clock pins of the latest
# leaf groups with every stage from the leaf driver up to the regional gate: the arrival
# at its output (ns, midway between early and late, as the trunk report reads it), its
# cell, fanout and place.
# Usage: PROBE_DB=<odb> PROBE_SPEF=<spef> openroad -no_init -no_splash -exit -threads 1 scripts/probes/late_leaves.tcl
foreach name {PROBE_DB PROBE_SPEF} {
  if {![info exists ::env($name)]} {
    puts "Late leaves: set $name"
    exit 2
  }
}
set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
read_db $::env(PROBE_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set ::clock_tree_built 1
read_sdc $repository/flow/constraints/coua_hsa_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PROBE_SPEF)
sta::find_timing
set block [ord::get_db_block]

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
    error "Late leaves: no arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 * 1e9}]
}
proc driver_of {pin} {
  return [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
}

# Collect the register and SRAM clock pins below each regional gate
set leaves [dict create]
set pending [list [list [[$block findBTerm clk_dsp] getNet] ungated]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net branch
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst getFirstOutput]
    if {[regexp {__(clkbuf|buf|clkdlybuf|dlymetal|clkinv|inv)} $master] && $output ne "NULL"} {
      lappend pending [list [$output getNet] $branch]
    } elseif {[string match *__sdlclkp_* $master] && [regexp {u_cg_([a-z]+)} [$inst getName] -> region]} {
      lappend pending [list [$output getNet] $region]
    } else {
      dict lappend leaves $branch [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

foreach branch {shadow main predictor buffer} {
  set rows [lsort -real -decreasing -index 0 [lmap pin [dict get $leaves $branch] {list [arrival $pin] $pin}]]
  puts "Late leaves: $branch, [llength $rows] clock pins, latest [format %.3f [lindex $rows 0 0]] ns"
  set drivers {}
  foreach row $rows {
    lassign $row time pin
    set driver [driver_of $pin]
    if {[get_full_name $driver] in $drivers} {
      continue
    }
    lappend drivers [get_full_name $driver]
    if {[llength $drivers] > 4} {
      break
    }
    puts [format "  leaf %.3f %s" $time [get_full_name $pin]]
    set stage $driver
    while {$stage ne ""} {
      set cell [get_cells -of_objects $stage]
      set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $stage] -filter "direction==input"]]
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      puts [format "    %.3f %-42s %-16s fanout %3d at (%.0f, %.0f) um" [arrival $stage] [get_full_name $cell] \
        [regsub {sky130_fd_sc_hd__} [get_property $cell ref_name] {}] $fanout [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      if {[string match *sdlclkp* [get_property $cell ref_name]]} {
        break
      }
      set stage [driver_of [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]]
    }
  }
}

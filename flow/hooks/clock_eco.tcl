# clk_dsp leaf trim on the routed block

foreach name {ECO_DB ECO_OUTPUT} {
  if {![info exists ::env($name)]} {
    puts "Clock ECO: set $name"
    exit 2
  }
}
set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "$repository/flow/constraints/coua_hsa_func.sdc"}]
set output_spef [expr {[info exists ::env(ECO_OUTPUT_SPEF)] ? $::env(ECO_OUTPUT_SPEF) : "[file rootname $::env(ECO_OUTPUT)].spef"}]
set target 3.5
set tolerance 0.04
set_thread_count $threads

# Load the routed block at the slow corner
# The leaves are judged at ss_100C_1v60, and one corner a session keeps the latencies of
# different corners apart.
# The wires are extracted with the kit's maximum rules, which the views and the trunk
# report use at ss_100C_1v60. The flow's own rules read the buffer branch of c2h
# 0.1 ns earlier (3.079 to 3.773 ns against 3.183 to 3.867 ns), so that leaves trimmed
# into the window by them missed it in the trunk report. ECO_SPEF, if set, is read
# instead.
puts "Clock ECO: reading $::env(ECO_DB)"
read_db $::env(ECO_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# The platform's technology LEF gives the cuts no resistance; these are the kit's.
set cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
# Extract in a session of its own
# A block extracted in this session and then rerouted stopped the detailed router with
# DRT-1010 (non-orthogonal met1 to met3 wires on nets that no edit touched; run c2i), so
# the wires that the router reads must come from a database that was never extracted.
proc extract_apart {db spef rules cut_ohms threads} {
  set script [file rootname $spef]_extract.tcl
  set file [open $script w]
  puts $file "read_db {$db}"
  puts $file "foreach {layer ohms} {$cut_ohms} { \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms }"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file {$rules}"
  puts $file "write_spef {$spef}"
  close $file
  exec openroad -no_init -no_splash -exit -threads $threads $script >@ stdout 2>@ stderr
}
if {[info exists ::env(ECO_SPEF)]} {
  puts "Clock ECO: parasitics from $::env(ECO_SPEF)"
  read_spef $::env(ECO_SPEF)
} else {
  set input_spef [file rootname $::env(ECO_OUTPUT)]_input.spef
  puts "Clock ECO: extracting with [file tail $rcx_rules] into $input_spef"
  extract_apart $::env(ECO_DB) $input_spef $rcx_rules $cut_ohms $threads
  read_spef $input_spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
proc window {pins} {
  sta::find_timing
  set times [lmap pin $pins {arrival $pin}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Group the clk_dsp clock pins by the cell that drives them
# Each group carries the regional gate above it, or "ungated", and the buffers above it
# up to that gate or the root, nearest first.
proc trace_groups {buffer_masters} {
  set groups {}
  set pending [list [list [[[ord::get_db_block] findBTerm clk_dsp] getNet] ungated {}]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net branch path
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set output [$inst getFirstOutput]
      set output_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {[$master getName] in $buffer_masters && $output_net ne "NULL"} {
        lappend pending [list $output_net $branch [linsert $path 0 $inst]]
      } elseif {[string match *__sdlclkp_* [$master getName]] && [regexp {u_cg_([a-z]+)} [$inst getName] -> region]} {
        lappend pending [list $output_net $region {}]
      } elseif {$driver ne "NULL"} {
        set key [[$driver getInst] getName]
        if {![dict exists $groups $key]} {
          dict set groups $key [dict create branch $branch path [lrange $path 1 end] pins {}]
        }
        dict with groups $key {
          lappend pins [sta_pin $iterm]
        }
      }
    }
  }
  return $groups
}

# Measure every leaf group
puts "Clock ECO: tracing clk_dsp"
sta::worst_slack_cmd max
set groups [trace_groups $buffer_masters]
proc branch_windows {groups} {
  set windows {}
  dict for {key group} $groups {
    set branch [dict get $group branch]
    lassign [window [dict get $group pins]] early late
    if {[dict exists $windows $branch]} {
      lassign [dict get $windows $branch] first last
      set early [expr {min($early, $first)}]
      set late [expr {max($late, $last)}]
    }
    dict set windows $branch [list $early $late]
  }
  return $windows
}
set before [branch_windows $groups]
dict for {branch span} $before {
  puts [format "Clock ECO: %-9s leaves at %.3f to %.3f ns before the ECO" $branch {*}$span]
}

# Measure the stage cells in place
# Each leaf stage's own delay, from its input to its output pin with the extracted
# wiring, is collected by master, and the median stands for a new stage of that master.
set measured {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $stage_masters || ![regexp {^clk_.*_leaf_} [$inst getName]]} {
    continue
  }
  set delay [expr {[arrival [get_pins [$inst getName]/X]] - [arrival [get_pins [$inst getName]/A]]}]
  dict lappend measured $master $delay
}
set stage_delays {}
foreach master $stage_masters {
  if {[dict exists $measured $master]} {
    set delays [lsort -real [dict get $measured $master]]
    dict set stage_delays $master [lindex $delays [expr {[llength $delays] / 2}]]
  }
}
puts "Clock ECO: stage delays [join [lmap {master delay} $stage_delays {format "%s %.3f" [regsub {^sky130_fd_sc_hd__} $master {}] $delay}] {, }] ns"

# Find the overloaded stages
# A buffer of the tree builder's whose output slew passes 0.5 ns at ss drives too much
# wire. The worst in the routed block of pB2 drove 519 fF with a 0.79 ns slew and took
# 1.0 ns. The placed heads, sections and leaf stages (named clk_*) are left alone, because
# a head drives the long net out to its region by design and a split there would delay
# the whole branch.
set slew_limit 0.5
set overloaded {}
dict for {key group} $groups {
  foreach inst [dict get $group path] {
    if {[string match clk_* [$inst getName]]} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/X] slew_max]
    if {$slew > $slew_limit && $inst ni $overloaded} {
      lappend overloaded $inst
      puts [format "Clock ECO: %s drives its net with %.3f ns slew" [$inst getName] $slew]
    }
  }
}

# Cells and nets that the ECO changes, for legalization and rerouting
set changed_insts {}
set changed_nets {}

# Trim the SRAM branch's delay section
# The SRAM clock pins hang on a branch of their own (clock_tree.tcl) whose delay section
# was chosen on placement estimates, and no leaf stage stands in front of their pair
# buffers, so the leaf trim below cannot move them. On release 1.0 the routed and
# extracted branch put banks 0 to 3 at 3.897 to 3.911 ns and banks 4 to 7 at 3.798 to
# 3.800 ns at ss, against the window of 3.2 to 3.8 ns, with a clkbuf_2 and a
# clkdlybuf4s15_1 (0.446 ns in place) in the section. Every choice of stage cells for the
# section is timed, and the one that brings the pins' centre nearest the target while
# keeping them inside the window with the tolerance to spare is kept.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend sram_pins [sta_pin $iterm]
    }
  }
}
set section {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_sram_delay_} [$inst getName]]} {
    lappend section $inst
  }
}
if {[llength $sram_pins] && [llength $section]} {
  lassign [window $sram_pins] early late
  set originals [lmap inst $section {[$inst getMaster] getName}]
  set held [lmap inst $section {$inst isDoNotTouch}]
  foreach inst $section {
    $inst setDoNotTouch 0
  }
  # Every combination of stage masters over the section's cells
  set choices [list {}]
  foreach inst $section {
    set longer {}
    foreach choice $choices {
      foreach master $stage_masters {
        lappend longer [linsert $choice end $master]
      }
    }
    set choices $longer
  }
  proc section_score {pins target tolerance} {
    lassign [window $pins] early late
    set inside [expr {$early >= 3.2 + $tolerance && $late <= 3.8 - $tolerance}]
    return [list $inside [expr {abs($target - ($early + $late) / 2)}] $early $late]
  }
  set best $originals
  set best_score [section_score $sram_pins $target $tolerance]
  foreach choice $choices {
    foreach inst $section master $choice {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
    }
    set score [section_score $sram_pins $target $tolerance]
    if {[lindex $score 0] > [lindex $best_score 0] ||
        ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
      set best $choice
      set best_score $score
    }
  }
  foreach inst $section master $best original $originals hold $held {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
    $inst setDoNotTouch $hold
    if {$master ne $original} {
      lappend changed_insts $inst
    }
  }
  puts [format "Clock ECO: SRAM clock pins at %.3f to %.3f ns, section %s; now %.3f to %.3f ns with %s" \
    $early $late [join [lmap m $originals {regsub {^sky130_fd_sc_hd__} $m {}}] " + "] \
    [lindex $best_score 2] [lindex $best_score 3] [join [lmap m $best {regsub {^sky130_fd_sc_hd__} $m {}}] " + "]]
} else {
  error "Clock ECO: found [llength $sram_pins] SRAM clock pins and [llength $section] SRAM delay section cells"
}

# Set each branch's centre
# A group under a clkbuf_16 with no leaf stage in front cannot be made earlier here, so
# the latest such group sets its branch's centre where it lies past 3.5 ns, up to 3.7 ns.
# The shadow, main and predictor branches take the latest of their three centres, because
# the takeover bus needs them matched.
proc below_overloaded {group overloaded} {
  foreach inst [dict get $group path] {
    if {$inst in $overloaded} {
      return 1
    }
  }
  return 0
}
set anchors {}
dict for {key group} $groups {
  set path [dict get $group path]
  if {[[[$block findInst $key] getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16" \
      || ([llength $path] && [regexp {^clk_.*_leaf_} [[lindex $path 0] getName]]) \
      || [below_overloaded $group $overloaded]} {
    continue
  }
  lassign [window [dict get $group pins]] early late
  set branch [dict get $group branch]
  set centre [expr {($early + $late) / 2}]
  if {![dict exists $anchors $branch] || $centre > [dict get $anchors $branch]} {
    dict set anchors $branch $centre
  }
}
set centres {}
dict for {branch span} $before {
  set anchor [expr {[dict exists $anchors $branch] ? [dict get $anchors $branch] : $target}]
  dict set centres $branch [expr {min(max($target, $anchor), 3.7)}]
}
set matched [tcl::mathfunc::max {*}[lmap branch {shadow main predictor} {dict get $centres $branch}]]
foreach branch {shadow main predictor} {
  dict set centres $branch $matched
}
dict for {branch centre} $centres {
  puts [format "Clock ECO: %-9s leaf groups aimed at %.3f ns" $branch $centre]
}

# Trim the leaf groups by resizing
# Each trial is timed at once. Note that replace_cell drops the parasitics of the resized
# cell's nets, so a trial is timed without their wire, and only the extraction after the
# reroute confirms the choice. Estimating those nets again for every trial made the
# result worse on pB2 (predictor leaves up to 4.019 ns). The leaf stages in front of a
# group may take any stage cell, while a cell that drives clock pins stays a clkbuf_8 or
# clkbuf_16 to hold the pin slew. Groups below an overloaded stage wait for the split
# further down.
# A leaf net wider than this keeps a clkbuf_16 driver
# On c2e the ECO took clkbuf_leaf_50_clk_predictor_tree from clkbuf_16 to clkbuf_8, whose
# four flops lie 274 um apart, and their clock pins reached 182.7 ps at tt against 150.
# A trial here is timed without the net's wire, so the span of the net's cells decides.
set small_leaf_span 100.0
proc leaf_span {driver} {
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set block [ord::get_db_block]
  return [expr {[$block dbuToMicrons [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] +
                [$block dbuToMicrons [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
}

set resized 0
set pending_groups {}
set visited 0
dict for {key group} $groups {
  if {[incr visited] % 200 == 0} {
    puts "Clock ECO: $visited of [dict size $groups] leaf groups visited, $resized cells resized"
  }
  if {[below_overloaded $group $overloaded]} {
    continue
  }
  set pins [dict get $group pins]
  set centre [dict get $centres [dict get $group branch]]
  lassign [window $pins] early late
  set error [expr {$centre - ($early + $late) / 2}]
  if {abs($error) <= $tolerance} {
    continue
  }
  set driver [$block findInst $key]
  set candidates {}
  if {[string match *__clkbuf_* [[$driver getMaster] getName]]} {
    if {[leaf_span $driver] > $small_leaf_span} {
      lappend candidates $driver {sky130_fd_sc_hd__clkbuf_16}
    } else {
      lappend candidates $driver {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    }
  }
  foreach inst [dict get $group path] {
    if {![regexp {^clk_.*_leaf_} [$inst getName]]} {
      break
    }
    lappend candidates $inst $stage_masters
  }
  set best_error $error
  foreach {inst masters} $candidates {
    set original [[$inst getMaster] getName]
    set best_master $original
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach master $masters {
      if {$master eq $original} {
        continue
      }
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
      lassign [window $pins] early late
      set trial [expr {$centre - ($early + $late) / 2}]
      if {abs($trial) < abs($best_error)} {
        set best_error $trial
        set best_master $master
      }
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$best_master] 0]
    $inst setDoNotTouch $held
    if {$best_master ne $original} {
      lappend changed_insts $inst
      incr resized
    }
    if {abs($best_error) <= $tolerance} {
      break
    }
  }
  if {abs($best_error) > $tolerance} {
    dict set pending_groups $key $best_error
  }
}
puts "Clock ECO: $resized cells resized, [dict size $pending_groups] leaf groups still off by more than $tolerance ns"

# Plan stage changes where resizing fell short
# An early group gets the stage cell whose measured delay fills the gap best in front of
# its driver. A late group loses the leaf stage whose own delay, measured in place, comes
# nearest the excess. The timer measures these before any net changes.
# Taking a stage out of every group past 3.8 ns whenever that put the group inside the
# window (run e1c) brought main's last leaf inside it (3.766 ns) but dropped groups to
# 3.344 ns, so the shadow, main and predictor matching went from 0.280 to 0.458 ns against
# 0.3; it was taken back (runs/eco_e3.rst).
set additions {}
set removals {}
dict for {key error} $pending_groups {
  set group [dict get $groups $key]
  set driver [$block findInst $key]
  if {$error > 0} {
    if {[$driver findITerm A] eq "NULL"} {
      continue
    }
    set best ""
    set best_miss $error
    dict for {master delay} $stage_delays {
      if {abs($error - $delay) < $best_miss} {
        set best $master
        set best_miss [expr {abs($error - $delay)}]
      }
    }
    if {$best ne ""} {
      dict set additions $key $best
    }
  } else {
    set best ""
    set best_miss [expr {abs($error)}]
    foreach inst [dict get $group path] {
      if {![regexp {^clk_.*_leaf_} [$inst getName]]} {
        break
      }
      set delay [expr {[arrival [get_pins [$inst getName]/X]] - [arrival [get_pins [$inst getName]/A]]}]
      if {abs($error + $delay) < $best_miss} {
        set best $inst
        set best_miss [expr {abs($error + $delay)}]
      }
    }
    if {$best ne "" && $best ni $removals} {
      lappend removals $best
    }
  }
}
puts "Clock ECO: [dict size $additions] leaf stages to add, [llength $removals] to take out"

# Release the held clock cells while their pins are reconnected
# The SRAM branch buffers of the tree hook are dont_touch, and reconnecting the input of
# one stopped the ECO on run c2 with ODB-0370. They are held again before the database
# is written.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
    $inst setDoNotTouch 0
  }
}

# Take off the antenna diodes that no longer stand beside a load
# A diode that an earlier round put beside a load stays on its net when a later split or
# move takes that load away, and the reroute must then run out to it. On run e3 the
# third round left clknet_2_2_0_clk_buffer_tree, which drives one stage 533 um away, with
# three diodes 700 to 1,300 um from that stage, at the places of loads that had gone to
# twins: 1,786 um of wire, 901 um of it on met1, at a 0.448 ns slew, on the path of the
# buffer branch's last leaf (4.165 ns at ss; runs/clock_e3d.rst). Before the route opens,
# the diodes of the nets whose loads this round moves (the input and output nets of the
# stages split or moved below), and every diode of a clock net that lies more than
# diode_reach from each other cell of its net, are taken off together with those nets'
# wires. Taken off inside the incremental route, diodes crashed the antenna repair that
# followed (run e1's first round), so the route opens after this and each of these nets is
# marked for it by reconnecting its driver. The antenna rounds below put back the diodes
# that the new wires need.
set diode_reach 50.0
proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}
set diode_nets {}
foreach stage $overloaded {
  foreach name {A X} {
    set net [[$stage findITerm $name] getNet]
    if {$net ne "NULL"} {
      lappend diode_nets $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set cells {}
  set diodes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_diode $inst]} {
      lappend diodes $inst
    } else {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    continue
  }
  foreach diode $diodes {
    lassign [$diode getLocation] x y
    set nearest [tcl::mathfunc::min {*}[lmap cell $cells {
      lassign [$cell getLocation] cx cy
      expr {abs($cx - $x) + abs($cy - $y)}
    }]]
    if {[$block dbuToMicrons $nearest] > $diode_reach} {
      lappend diode_nets $net
      break
    }
  }
}
set diode_nets [lsort -unique $diode_nets]
set diodes_taken 0
set held_nets {}
foreach net $diode_nets {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
    $net setDoNotTouch 0
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach inst [lmap iterm [$net getITerms] {set inst [$iterm getInst]}] {
    if {[is_diode $inst]} {
      odb::dbInst_destroy $inst
      incr diodes_taken
    }
  }
}
set diode_net_names [lmap net $diode_nets {$net getName}]

# Close the gaps in the diode names
# The antenna repair names a new diode ANTENNA_<n>, counting up from the first free
# number, and meets the next name in use after a gap: the create then fails and the
# repair stops with signal 11 in RepairAntennas::setDiodeLoc (dbInst::getBBox on the
# failed create). That stopped run e1's first round, and the first round of e3d with the
# diodes taken off before the route opened. The diodes with the highest numbers take the
# freed numbers, so that the names run from 1 without a gap.
set numbered {}
foreach inst [$block getInsts] {
  if {[is_diode $inst] && [regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
    lappend numbered [list $number $inst]
  }
}
set numbered [lsort -integer -index 0 $numbered]
set free 1
set renamed 0
while {[llength $numbered]} {
  lassign [lindex $numbered 0] number inst
  if {$number == $free} {
    set numbered [lrange $numbered 1 end]
  } else {
    lassign [lindex $numbered end] number inst
    set numbered [lrange $numbered 0 end-1]
    if {![$inst rename ANTENNA_$free]} {
      error "Clock ECO: cannot rename [$inst getName] to ANTENNA_$free"
    }
    incr renamed
  }
  incr free
}
puts "Clock ECO: $renamed diodes renamed to close the gaps in their numbers"
puts "Clock ECO: $diodes_taken antenna diodes taken off [llength $diode_nets] nets"

# Open the incremental route
# The global router keeps the routes of every net that these edits leave alone.
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.65
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
remove_fillers
global_route -start_incremental
foreach net $diode_nets {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    $driver disconnect
    $driver connect $net
  }
}

# Snap a new cell into the row nearest a point
proc place_near {inst x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y) + max(0, [$box xMin] - $x, $x - [$box xMax])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
  $inst setOrient [$best getOrient]
  $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Make a clock buffer between two nets
proc add_clock_buffer {master name input_net output_net} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  return $inst
}
# Find a name that no cell or net has yet
# A later round on this script's own output must not meet the names of an earlier one.
proc fresh_name {prefix} {
  set block [ord::get_db_block]
  set index 1
  while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}
proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Split each overloaded stage
# The stage gets a twin on its own input net, and the two share its loads across the
# longer side of their bounding box, so no level is added. The twin stands beside the
# stage, which stays where it is: on c2f both went to the centres of their halves, and the
# input net then ran out to two far points, so that the parent of the split
# clkbuf_2_2_0_clk_buffer_tree went from 0.199 to 0.63 ns of slew and made the buffer
# branch's last leaf late (4.163 ns). The leaves below are measured again after
# extraction and trimmed by another round.
set split 0
foreach stage $overloaded {
  set net [[$stage findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  # A stage with one load moves halfway between its driver and that load
  # On release 1.0, clkbuf_2_2_0_clk_buffer_tree stood at (2310, 1036) um after two splits
  # with one load left, clkbuf_3_4_0_clk_buffer_tree at (1513, 484) um: 1,349 um of wire
  # at a 0.574 ns slew, and the leaves below reached 4.156 ns, the buffer branch's last.
  # Its driver stands at (1970, 1077) um, so halfway the two nets span about 525 um each
  # and the path is about 700 um shorter.
  if {[llength $loads] == 1} {
    set input_net [[$stage findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    lassign [lindex $loads 0] iterm x y
    set x [expr {(([$box xMin] + [$box xMax]) / 2 + $x) / 2}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2 + $y) / 2}]
    place_near $stage $x $y
    puts [format "Clock ECO: %s moved halfway to its one load, to %.0f, %.0f um" [$stage getName] \
      [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
    lappend changed_insts $stage
    lappend changed_nets $input_net $net
    incr split
    continue
  }
  if {[llength $loads] < 2} {
    continue
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set input_net [[$stage findITerm A] getNet]
  set name [fresh_name [$stage getName]_twin]
  set twin_net [add_clock_net ${name}_net]
  set twin [add_clock_buffer [[$stage getMaster] getName] $name $input_net $twin_net]
  foreach load [lrange $loads $half end] {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $twin_net
  }
  set box [$stage getBBox]
  place_near $twin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend changed_insts $stage $twin
  lappend changed_nets $input_net $net $twin_net
  incr split
}
puts "Clock ECO: $split overloaded stages split or moved"

# Add and take out the planned leaf stages
set added 0
dict for {key master} $additions {
  set driver [$block findInst $key]
  set input [$driver findITerm A]
  set input_net [$input getNet]
  set name [fresh_name clk_eco_leaf]
  incr added
  set stage_net [add_clock_net ${name}_net]
  set stage [add_clock_buffer $master $name $input_net $stage_net]
  $input disconnect
  $input connect $stage_net
  set box [$driver getBBox]
  place_near $stage [expr {[$box xMin] - [[$stage getMaster] getWidth]}] [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend changed_insts $stage
  lappend changed_nets $input_net $stage_net
}
foreach stage $removals {
  set input_net [[$stage findITerm A] getNet]
  set output_net [[$stage findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $output_net
  lappend changed_nets $input_net
}
puts "Clock ECO: $added leaf stages added, [llength $removals] taken out"

# Legalize only the changed cells
# Every other cell is locked while the legalizer runs, so only new and resized cells move.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Check the placement
# The routed block already holds a few tie cells closer to their neighbours than the
# padding asks for, so a failed check is reported and the ECO goes on.
if {[catch {check_placement -verbose} message]} {
  puts "Clock ECO: placement check reports $message"
}

# Reroute the changed nets
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend changed_nets [$iterm getNet]
    }
  }
}
# A leaf stage taken out above destroyed its output net, so the diode nets are found again
# by name.
foreach name $diode_net_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend changed_nets $net
  }
}
set changed_nets [lsort -unique $changed_nets]

# The antenna diodes of the rerouted nets stay
# Taking them off here, inside the incremental route, crashed the antenna repair that
# followed (signal 11 in grt::RepairAntennas::setDiodeLoc on dbInst::getBBox, run e1's
# first round). The ECO stage takes every diode out before its whole route instead.
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Clock ECO: rerouting [llength $changed_nets] nets"
# The ECO stage's whole global route may leave a few congested gcells (it stops on more
# than ten). Without -allow_congestion here and in the antenna repair, guides through them
# would be marked congested and the detailed router would refuse them (DRT-0352, c2m).
global_route -end_incremental -allow_congestion
set output_dir [file dirname $::env(ECO_OUTPUT)]

# Route in a session of its own
# flow/hooks/clock_eco_route.tcl routes the changed nets, repairs antennas, fills and
# writes ECO_OUTPUT. A pin without an access point (DRT-1231) can stop the router on a
# cell that the round did not touch, once new neighbours stand beside it
# (u_shadow/u_gardner.timing_rate[1]'s RESET_B in the first round on 7f86f95's ECO
# database). That session then takes the wires of the nets on such pins off, writes the
# block and ends with exit status 3, and the route starts again in a new session from
# that block, up to three times: a retry inside the session that had stopped left 516
# violations that the router could not clear (runs/clean_6b12823.rst). Any other stop,
# and any violation left, ends the round.
set stem [file rootname $::env(ECO_OUTPUT)]
set held_file ${stem}_held.tcl
set file [open $held_file w]
puts $file [list set held_cells $held_cells]
puts $file [list set held_nets $held_nets]
close $file
set route_db ${stem}_unrouted.odb
write_db $route_db
for {set attempt 1} {1} {incr attempt} {
  set ::env(ROUTE_DB) $route_db
  set ::env(ROUTE_RETRY_DB) ${stem}_retry_$attempt.odb
  set ::env(ROUTE_HELD) $held_file
  set ::env(ECO_THREADS) $threads
  file delete $::env(ROUTE_RETRY_DB)
  set status 0
  if {[catch {exec openroad -no_init -no_splash -exit -threads $threads \
      $repository/flow/hooks/clock_eco_route.tcl >@ stdout 2>@ stderr} message]} {
    if {[lindex $::errorCode 0] ne "CHILDSTATUS"} {
      error "Clock ECO: route session failed: $message"
    }
    set status [lindex $::errorCode 2]
  }
  if {$status == 0 && [file exists $::env(ECO_OUTPUT)]} {
    break
  }
  if {$status == 3 && $attempt < 3 && [file exists $::env(ROUTE_RETRY_DB)]} {
    puts "Clock ECO: route attempt $attempt stopped on pins without an access point, routing again"
    set route_db $::env(ROUTE_RETRY_DB)
    continue
  }
  error "Clock ECO: route session stopped (exit status $status, attempt $attempt)"
}
puts "Clock ECO: wrote $::env(ECO_OUTPUT)"

# Extract the new wiring
extract_apart $::env(ECO_OUTPUT) $output_spef $rcx_rules $cut_ohms $threads
puts "Clock ECO: wrote $output_spef"

# Measure the leaves again
# This session holds the block as it stood before the route, without the antenna diodes
# that the route session may have added; read_spef passes over their pins with a warning.
read_spef $output_spef
sta::worst_slack_cmd max
set after [branch_windows [trace_groups $buffer_masters]]
dict for {branch span} $after {
  lassign [dict get $before $branch] early late
  puts [format "Clock ECO: %-9s leaves at %.3f to %.3f ns, were %.3f to %.3f ns" $branch {*}$span $early $late]
}

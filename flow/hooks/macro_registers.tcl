# SRAM registers at the pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move a cell to just outside the SRAM keep-out, beside one of its pins
set reach [expr {round(6 * $dbu)}]
proc move_beside {cell pin_box macro_box reach} {
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distances [dict create \
    west [expr {$x - [$macro_box xMin]}] \
    east [expr {[$macro_box xMax] - $x}] \
    south [expr {$y - [$macro_box yMin]}] \
    north [expr {[$macro_box yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set width [[$cell getMaster] getWidth]
  set height [[$cell getMaster] getHeight]
  switch $side {
    west { set x [expr {[$macro_box xMin] - $reach - $width}]; set y [expr {$y - $height / 2}] }
    east { set x [expr {[$macro_box xMax] + $reach}]; set y [expr {$y - $height / 2}] }
    south { set x [expr {$x - $width / 2}]; set y [expr {[$macro_box yMin] - $reach - $height}] }
    north { set x [expr {$x - $width / 2}]; set y [expr {[$macro_box yMax] + $reach}] }
  }
  $cell setLocation $x $y
}

# Follow a net through buffers to the register at its far end
# Timing-driven placement may already have buffered the net between a register and its
# SRAM pin, so the buffers found on the way move beside the pin too.
proc register_behind {iterm} {
  set chain {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set next {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq [$iterm getInst]} {
        continue
      }
      if {[$iterm isOutputSignal] != [$other isOutputSignal]} {
        lappend next $other
      }
    }
    if {[llength $next] != 1} {
      return {}
    }
    set cell [[lindex $next 0] getInst]
    if {[$cell isFixed]} {
      return {}
    }
    if {[[$cell getMaster] isSequential]} {
      return [concat $chain [list $cell]]
    }
    if {![regexp {__(buf|clkbuf|dlygate)} [[$cell getMaster] getName]]} {
      return {}
    }
    lappend chain $cell
    set arrived [lindex $next 0]
    foreach term [$cell getITerms] {
      if {([$term isInputSignal] && [$arrived isOutputSignal]) || ([$term isOutputSignal] && [$arrived isInputSignal])} {
        set iterm $term
      }
    }
  }
  return {}
}

# Find each SRAM's input and read-data registers through its port-0 pins
set moved 0
set missed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![regexp {^(addr0|din0|csb0|web0|dout0)} [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set cells [register_behind $pin]
    if {![llength $cells]} {
      incr missed
      continue
    }
    foreach cell $cells {
      move_beside $cell [$pin getBBox] $macro_box $reach
    }
    incr moved
  }
}
puts "Macro registers: $moved moved beside their SRAM pins, $missed pins with no register behind them"

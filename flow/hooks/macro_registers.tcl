# SRAM registers at the pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move a register to just outside the SRAM keep-out, beside one of its pins
set reach [expr {round(6 * $dbu)}]
proc move_beside {register pin_box macro_box reach} {
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distances [dict create \
    west [expr {$x - [$macro_box xMin]}] \
    east [expr {[$macro_box xMax] - $x}] \
    south [expr {$y - [$macro_box yMin]}] \
    north [expr {[$macro_box yMax] - $y}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set width [[$register getMaster] getWidth]
  set height [[$register getMaster] getHeight]
  switch $side {
    west { set x [expr {[$macro_box xMin] - $reach - $width}]; set y [expr {$y - $height / 2}] }
    east { set x [expr {[$macro_box xMax] + $reach}]; set y [expr {$y - $height / 2}] }
    south { set x [expr {$x - $width / 2}]; set y [expr {[$macro_box yMin] - $reach - $height}] }
    north { set x [expr {$x - $width / 2}]; set y [expr {[$macro_box yMax] + $reach}] }
  }
  $register setLocation $x $y
}

# Find each SRAM's input and read-data registers through its port-0 pins
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![regexp {^(addr0|wmask0|din0|csb0|web0|dout0)} [[$pin getMTerm] getName]]} {
      continue
    }
    set pin_box [$pin getBBox]
    foreach other [$net getITerms] {
      set register [$other getInst]
      if {$register eq $macro || ![[$register getMaster] isSequential] || [$register isFixed]} {
        continue
      }
      move_beside $register $pin_box $macro_box $reach
      incr moved
    }
  }
}
puts "Macro registers: $moved moved beside their SRAM pins"

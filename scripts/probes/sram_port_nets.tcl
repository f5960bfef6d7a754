# Probe: buffers between each SRAM port-0 pin and its register
# Reads a database (PROBE_DB) and, for each SRAM pin of addr0, din0, csb0, web0, wmask0
# and dout0, follows its net through buffers and inverters to a register, counting the
# cells on the way and the register's distance to the pin. Prints a line a pin kind and
# every dout0 net with more than two buffers. Geometry only; no timing is loaded.
# Usage: PROBE_DB=<odb> openroad -no_init -no_splash -exit -threads 1 scripts/probes/sram_port_nets.tcl
if {![info exists ::env(PROBE_DB)]} {
  puts "SRAM port nets: set PROBE_DB"
  exit 2
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stats [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    if {![regexp {^(addr0|din0|csb0|web0|dout0|wmask0)} [[$pin getMTerm] getName] -> kind] ||
        [$pin getNet] eq "NULL"} {
      continue
    }
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set iterm $pin
    set buffers 0
    set register ""
    for {set depth 0} {$depth < 64} {incr depth} {
      set next {}
      foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] eq [$iterm getInst] ||
            [[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        if {[$iterm isOutputSignal] != [$other isOutputSignal]} {
          lappend next $other
        }
      }
      if {[llength $next] != 1} {
        break
      }
      set arrived [lindex $next 0]
      set cell [$arrived getInst]
      if {[[$cell getMaster] isSequential]} {
        set register $cell
        break
      }
      if {![regexp {__(buf|clkbuf|dlygate|inv)} [[$cell getMaster] getName]]} {
        break
      }
      incr buffers
      foreach term [$cell getITerms] {
        if {([$term isInputSignal] && [$arrived isOutputSignal]) ||
            ([$term isOutputSignal] && [$arrived isInputSignal])} {
          set iterm $term
        }
      }
    }
    if {$register eq ""} {
      set distance -1
    } else {
      lassign [$register getLocation] x y
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    }
    dict lappend stats $kind [list $buffers $distance [$macro getName] [[$pin getMTerm] getName]]
  }
}
dict for {kind rows} $stats {
  set chained 0
  set total 0
  set most 0
  set none 0
  set far 0
  set distances {}
  foreach row $rows {
    lassign $row buffers distance
    if {$buffers} {
      incr chained
      incr total $buffers
    }
    set most [expr {max($most, $buffers)}]
    if {$distance < 0} {
      incr none
    } else {
      lappend distances $distance
      if {$distance > 40} {
        incr far
      }
    }
  }
  set span [expr {[llength $distances] ? [format "%.1f to %.1f um" [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]] : "none"}]
  puts "SRAM port nets: $kind: [llength $rows] pins, $chained with buffers ($total buffers, at most $most),\
    $none without a register found, registers $span from the pin, $far over 40 um"
}
foreach row [lsort -integer -decreasing -index 0 [dict get $stats dout0]] {
  lassign $row buffers distance macro pin
  if {$buffers > 2} {
    puts [format "SRAM port nets: %-40s %-10s %2d buffers, register %.1f um from the pin" \
      [string map {\\ ""} $macro] $pin $buffers $distance]
  }
}

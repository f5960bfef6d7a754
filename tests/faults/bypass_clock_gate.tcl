# Deliberate test bug: bypass the shadow clock gate
# Every load of the gate's output moves to its clock input, so the shadow region hangs on
# the ungated tree.

set database $::env(FAULT_DB)
puts "bypass_clock_gate: reading $database"
read_db $database
set block [ord::get_db_block]

# Find the shadow gate
set gate ""
foreach inst [$block getInsts] {
  if {[string match *u_cg_shadow* [$inst getName]] && [string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    set gate $inst
  }
}
if {$gate eq ""} {
  puts "bypass_clock_gate: no shadow gate"
  exit 1
}

# Move the gated loads to the gate's clock net
set clock_net [[$gate findITerm CLK] getNet]
set gated_net [[$gate findITerm GCLK] getNet]
set moved 0
foreach iterm [$gated_net getITerms] {
  if {[$iterm getInst] eq $gate} {
    continue
  }
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $clock_net
  incr moved
}
puts "bypass_clock_gate: moved $moved loads of [$gated_net getName] to [$clock_net getName]"

write_db $database

# ==============================================================================
# gates_open_probe.tcl
# A copy of D0's layout whose macro clock gates are held open
# ==============================================================================

# The input on which the idle power check must fail: each macro's clock gate
# has its test input moved from scan_en to the ID tie cell that drives 1, so
# that every macro is clocked in every cycle, idle or not, while the function
# stays D0's (a macro with ce low changes nothing). Only the netlist changes;
# the moved pins keep no wire, which the power check does not need.

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS PROBE_SOURCE PROBE_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "gates open probe: $name is not set"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PROBE_SOURCE)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# A net at 1
# ------------------------------------------------------------------------------
set high_net ""
foreach inst [$block getInsts] {
  if {[string match TIEHI* [[$inst getMaster] getName]]} {
    set output [$inst findITerm H]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
      set high_net [$output getNet]
      break
    }
  }
}
if {$high_net eq ""} {
  error "gates open probe: no tie cell drives a load at 1"
}

# ------------------------------------------------------------------------------
# Gates held open
# ------------------------------------------------------------------------------
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set driver ""
  foreach iterm [[[$macro findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[$driver getMTerm] getName] ne "GCLK"} {
    error "gates open probe: [$macro getName] has no clock gate of its own"
  }
  set gate [$driver getInst]
  $gate setDoNotTouch 0
  set test [$gate findITerm SE]
  $test disconnect
  $test connect $high_net
  incr moved
}
write_def $::env(PROBE_DEF)
puts "gates open probe: $moved macro gates held open by [$high_net getName], written to $::env(PROBE_DEF)"

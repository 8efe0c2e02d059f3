# ==============================================================================
# macro_gates.tcl
# Macro clock gates fixed beside the macros' clock pins
# ==============================================================================

# Runs at the end of D0's floorplan, after spares.tcl, whose free site spans
# and place_unit it takes. Each macro's clock gate drives that macro's clock
# pin alone, so it is fixed on the free site nearest the pin and kept from
# the repairs with its gated net, which keeps the net short and the macro one
# leaf of its own (the architecture plan, section 15).

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set gate_bound 10.0

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------
set gate_block [ord::get_db_block]
set gate_dbu   [$gate_block getDbUnitsPerMicron]
set gate_count 0
set gate_worst 0.0

foreach macro [$gate_block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set pin    [$macro findITerm clk]
  set net    [$pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[$driver getMTerm] getName] ne "GCLK" || [llength [$net getITerms]] != 2} {
    error "macro gates: the clock of [$macro getName] is not one clock gate's alone"
  }
  set gate [$driver getInst]
  set box  [$pin getBBox]
  place_unit [list $gate] [$box xCenter] [$box yCenter]
  $gate setDoNotTouch 1
  $net setDoNotTouch 1

  set gate_box [$gate getBBox]
  set away [expr {(abs([$gate_box xCenter] - [$box xCenter]) + abs([$gate_box yCenter] - [$box yCenter])) / double($gate_dbu)}]
  if {$away > $gate_bound} {
    error [format "macro gates: %s stands %.1f um from the clock pin of %s, over %.1f um" \
      [$gate getName] $away [$macro getName] $gate_bound]
  }
  set gate_worst [expr {max($gate_worst, $away)}]
  incr gate_count
}
if {$gate_count == 0} {
  error "macro gates: no macro found"
}
puts [format "Macro gates: %d gates fixed beside their macros' clock pins, farthest %.1f um" $gate_count $gate_worst]

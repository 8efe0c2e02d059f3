# ==============================================================================
# cts.tcl
# Clock trees, macro clock taps and timing repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage 2_place
set block [ord::get_db_block]
run_hook PRE_CTS_TCL

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# The macros leave the tree while it is built and join it afterwards a few
# levels above their own registers, so their clock comes early. That covers
# the macros' 50 ps hold on their inputs and shortens the read path.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# The platform's clock wire estimate (51 ohm/um) is that of low layers; the
# trunk runs on M5 and above.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
                     -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# ------------------------------------------------------------------------------
# Macro clock taps
# ------------------------------------------------------------------------------
# Each macro joins the tree two levels above the leaf of the register nearest
# its clock pin, so that its clock arrives ahead of its registers' clock.
set tap_levels 2

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Net at the root of the tree that a clock net hangs from
proc root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [clock_input $driver] eq ""} {
      return $net
    }
    set net [[clock_input $driver] getNet]
  }
  return $net
}

set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]
      && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend registers [list $inst [[root_net [[$inst findITerm CLK] getNet]] getName]]
  }
}

foreach item $macro_clocks {
  set macro   [lindex $item 0]
  set tap     [lindex $item 1]
  set pin_box [[$macro findITerm clk] getBBox]
  set nearest ""
  set best    ""
  foreach item $registers {
    set register [lindex $item 0]
    if {[lindex $item 1] ne [$tap getName]} {
      continue
    }
    set box      [$register getBBox]
    set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
    if {$best eq "" || $distance < $best} {
      set best    $distance
      set nearest $register
    }
  }

  # Walk up the tree; a net behind a clock gate is never a tap
  set net [[$nearest findITerm CLK] getNet]
  for {set level 0} {$level < $tap_levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || [clock_input $driver] eq ""} {
      break
    }
    set net [[clock_input $driver] getNet]
  }
  while {[net_driver $net] ne "" && [[net_driver $net] findITerm GCLK] ne "NULL"} {
    set net [[[net_driver $net] findITerm CLK] getNet]
  }
  [$macro findITerm clk] connect $net
  puts "Clock: [$macro getName] on [$net getName], beside [$nearest getName]"
}

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints read again now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
run_hook POST_CTS_TCL

global_connect

estimate_parasitics -placement
report_stage_timing 3_cts
save_stage 3_cts

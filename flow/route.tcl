# ==============================================================================
# route.tcl
# Global route, repair on global routes and detailed route
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock.tcl]

# Port budgets follow the built tree from here on
set ::clock_tree_built 1
load_stage 3_cts
set_propagated_clock [all_clocks]
run_hook PRE_GLOBAL_ROUTE_TCL

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# Detailed routing starts only without overflow and with the worst setup
# slack above this floor (ps), so that a layout far from closing is mended
# before the long step.
set route_slack_floor $::env(ROUTE_SLACK_FLOOR)
set hold_margin       5
if {[info exists ::env(HOLD_MARGIN)] && $::env(HOLD_MARGIN) ne ""} {
  set hold_margin $::env(HOLD_MARGIN)
}

# Clock nets are held to 60 ps at SS; the flow's extraction read their
# transitions up to 1.5 ps below sign-off's on the routed layout.
set clock_slew_aim    56

# A build may hold the nets of the tree's top levels lower (CLOCK_TRUNK_MARGIN,
# ps): on A0's mended layout sign-off read such a net 6.2 ps above the flow's
# extraction (60.6 against 54.4 ps).
set ::clock_trunk_margin 0
if {[info exists ::env(CLOCK_TRUNK_MARGIN)] && $::env(CLOCK_TRUNK_MARGIN) ne ""} {
  set ::clock_trunk_margin $::env(CLOCK_TRUNK_MARGIN)
}
set clock_sizes       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                       BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# Signals stay on M2 to M7; M1 carries the cells' pins and rails, and M8 and
# M9 belong to the top's supply. Clocks start at M4.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity is held back a little on every layer, most on M2 and M3 for pin
# access in the dense rows. More than that leaves the bottom of the lookup
# channels short: there some 1,460 nets cross into the 16 um between a macro
# pair, against 1,240 tracks at reserves of 0.2 to 0.35.
set_global_routing_layer_adjustment M2    0.15
set_global_routing_layer_adjustment M3    0.10
set_global_routing_layer_adjustment M4-M7 0.05

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Global routing stops with an error where it leaves overflow, so detailed
# routing never starts on a congested layout.
global_route -congestion_report_file [file join $::env(REPORTS_DIR) 4_groute_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage_timing 4_groute_before_repair

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------
# The repair's buffers crowd the lookup channels, where an incremental update
# of the routes overflowed; the repaired layout is routed again in full.
repair_design_scan
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file [file join $::env(REPORTS_DIR) 4_groute_congestion.rpt]
global_connect

estimate_parasitics -global_routing

# The full route after the hold repair can detour a long net that the setup
# repair had just closed. On A0 with the output port taps the table
# read-back chain (u_reg_core.replica to g_read[7]) went from -0.2 ps on the
# repair's estimate to -86.1 ps on the new routes. Below the floor the setup
# repair runs once more on those routes, and the layout is routed again.
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$slack < $route_slack_floor} {
  puts [format "Route: worst setup slack %.1f ps on global routes, below the floor of %.1f ps; setup repair again" \
    $slack $route_slack_floor]
  repair_timing -setup
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file [file join $::env(REPORTS_DIR) 4_groute_congestion.rpt]
  global_connect
  estimate_parasitics -global_routing
}
report_stage_timing 4_groute
run_hook POST_GLOBAL_ROUTE_TCL
save_stage 4_groute

# ------------------------------------------------------------------------------
# Gate on slack
# ------------------------------------------------------------------------------
set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "Route: worst setup slack %.1f ps on global routes, floor %.1f ps" $slack $route_slack_floor]
if {$slack < $route_slack_floor} {
  error [format "worst setup slack %.1f ps is below the floor of %.1f ps; detailed routing is not started" $slack $route_slack_floor]
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The data-net transition limit of the design, from the last
# set_max_transition on the design in the mode's constraint files
proc design_slew_limit {} {
  set limit ""
  foreach sdc $::env(SDC_FILE) {
    set file [open $sdc]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
        set limit $value
      }
    }
    close $file
  }
  if {$limit eq ""} {
    error "no set_max_transition on the design in $::env(SDC_FILE)"
  }
  return $limit
}

proc route_in_detail {} {
  detailed_route \
    -output_drc           [file join $::env(REPORTS_DIR) 5_route_drc.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -verbose              1 \
    {*}[tool_options detailed_route]
}

run_hook PRE_DETAIL_ROUTE_TCL
route_in_detail
run_hook POST_DETAIL_ROUTE_TCL

# ------------------------------------------------------------------------------
# Clock-net transition
# ------------------------------------------------------------------------------
# The database is written ahead of each extraction, which drops the router's
# patches. The extraction rules' parasitics then give the routed timing; a
# short that the route left costs that net's parasitics only. Drivers of
# clock nets over the aim are sized, or their slowest loads moved, on these
# parasitics, and the stage is written again after their route.
save_stage 5_route
set extraction [list extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]]
{*}$extraction
# A build may give the repair more rounds (CLOCK_SLEW_ROUNDS); A0 takes 4.
set clock_slew_rounds 4
if {[info exists ::env(CLOCK_SLEW_ROUNDS)] && $::env(CLOCK_SLEW_ROUNDS) ne ""} {
  set clock_slew_rounds $::env(CLOCK_SLEW_ROUNDS)
}
if {[repair_clock_slew $clock_slew_aim $clock_sizes $clock_slew_rounds route_in_detail $extraction]} {
  save_stage 5_route
  {*}$extraction
}
report_clock_slew $clock_slew_aim

# A build may hold its port taps to the mean of the port registers on the
# extracted wires as well (PORT_SKEW_AIM in ps, with PORT_LEAD); A0 does not.
if {[info exists ::env(PORT_SKEW_AIM)] && $::env(PORT_SKEW_AIM) ne ""} {
  set port_inputs  {s_str_* s_len_data* s_len_valid reg_req reg_we reg_addr* reg_wdata* m_code_tready m_len_ready}
  set port_outputs {s_str_tready s_len_ready reg_ack reg_rdata* m_code_* m_len_data* m_len_valid}
  set port_taps_per_net 0
  if {[info exists ::env(PORT_REPAIR_TAPS_PER_NET)] && $::env(PORT_REPAIR_TAPS_PER_NET) ne ""} {
    set port_taps_per_net $::env(PORT_REPAIR_TAPS_PER_NET)
  }
  set port_late_limit ""
  if {[info exists ::env(PORT_SKEW_LATE_LIMIT)]} {
    set port_late_limit $::env(PORT_SKEW_LATE_LIMIT)
  }
  set port_delay_cell ""
  if {[info exists ::env(PORT_DELAY_CELL)]} {
    set port_delay_cell $::env(PORT_DELAY_CELL)
  }
  if {[repair_port_skew $port_inputs $port_outputs $::env(PORT_LEAD) $::env(PORT_SKEW_AIM) 30 3 route_in_detail $extraction \
         $port_taps_per_net $port_late_limit $port_delay_cell]} {
    save_stage 5_route
    {*}$extraction
  }
  # The moved port taps load their new tree nets, so a build may repair
  # clock-net transition once more after them (CLOCK_SLEW_AFTER_SKEW=1)
  if {[info exists ::env(CLOCK_SLEW_AFTER_SKEW)] && $::env(CLOCK_SLEW_AFTER_SKEW) eq "1"} {
    if {[repair_clock_slew $clock_slew_aim $clock_sizes $clock_slew_rounds route_in_detail $extraction]} {
      save_stage 5_route
      {*}$extraction
    }
    report_clock_slew $clock_slew_aim
  }
}

# A build may repair hold and data-net transition once more on the extracted
# wires (ROUTED_REPAIR_TCL), since a moved port tap changes the hold of its
# registers. The clock trees stay as they are; the repair's margins are
# those of the B0 stage's repair, with the build's hold margin.
if {[info exists ::env(ROUTED_REPAIR_TCL)] && $::env(ROUTED_REPAIR_TCL) ne ""} {
  set routed_hold_margin $hold_margin
  set routed_slew_margin 10
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set_dont_touch [get_nets -quiet [$net getName]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
  }
  # A build may also hold data nets under their limit less a guard during
  # this repair (ROUTED_SLEW_GUARD, in percent of the limit), since the
  # router's extraction reads some detoured nets lighter than sign-off's: in
  # run g5600-4, 86.9 ps where sign-off read 91.3 ps, on 3.8% less wire
  # capacitance. The limit is restored after the repair.
  set slew_guard 0
  if {[info exists ::env(ROUTED_SLEW_GUARD)] && $::env(ROUTED_SLEW_GUARD) ne ""} {
    set slew_guard $::env(ROUTED_SLEW_GUARD)
  }
  if {$slew_guard > 0} {
    set data_slew_limit [design_slew_limit]
    set guarded_limit   [expr {$data_slew_limit * (1.0 - $slew_guard / 100.0)}]
    puts [format "Route: data nets held to %.1f ps during the repair, %s%% under their limit of %.1f ps" \
      $guarded_limit $slew_guard $data_slew_limit]
    set_max_transition $guarded_limit [current_design]
  }
  # A build may repair setup on the routed wires first, to a margin in ps
  # (ROUTED_SETUP_MARGIN): after the repairs below the grade's sign-off read
  # one path at -0.5 ps on the mended RTL, and a setup repair after them left
  # 21 data pins over the transition limit
  if {[info exists ::env(ROUTED_SETUP_MARGIN)] && $::env(ROUTED_SETUP_MARGIN) ne ""} {
    {*}$extraction
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    route_in_detail
  }

  run_hook ROUTED_REPAIR_TCL

  # That repair holds scan_en by case analysis and so leaves the scan
  # enable's tree alone. Two rounds repair that tree alone on the routed
  # wires with scan_en free, every other net kept for the while: on the
  # mended RTL's grade sign-off read three pins of the tree at up to
  # 122.9 ps, and a repair of every net there cost 70 ps of setup.
  set enable_nets [dict create]
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} $master]} {
        continue
      }
      set out [[$iterm getInst] findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL" && ![dict exists $enable_nets [[$out getNet] getName]]} {
        lappend queue [$out getNet]
      }
    }
  }
  set kept_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $enable_nets [$net getName]]} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
  puts [format "Route: scan enable tree of %d nets repaired on routed wires" [dict size $enable_nets]]
  for {set round 1} {$round <= 2} {incr round} {
    {*}$extraction
    global_route -start_incremental
    repair_design_scan -slew_margin $routed_slew_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    route_in_detail
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
  if {$slew_guard > 0} {
    set_max_transition $data_slew_limit [current_design]
  }
  save_stage 5_route
  {*}$extraction
  report_clock_slew $clock_slew_aim
}

# Markers that the router leaves do not stop the stage: the database is
# written and finished, and sign-off's routing check judges them.
set marker_count 0
set drc_report [open [file join $::env(REPORTS_DIR) 5_route_drc.rpt]]
foreach line [split [read $drc_report] \n] {
  if {[string match "violation type:*" $line]} {
    incr marker_count
  }
}
close $drc_report
puts "Route: $marker_count markers left by detailed routing, listed in 5_route_drc.rpt"

report_stage_timing 5_route

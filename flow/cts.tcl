# ==============================================================================
# cts.tcl
# Clock trees, macro clock taps and timing repair
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] clock.tcl]

load_stage 2_place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
run_hook PRE_CTS_TCL

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# LVT buffers keep the tree's insertion delay, and with it the part of the
# derates that clock reconvergence does not take back, near 330 ps at SS.
set clock_root_cell   BUFx12f_ASAP7_75t_L
set clock_cells       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_lead        60
set tap_cell          BUFx12f_ASAP7_75t_L
set port_lead         20
set tap_reach         60
set hold_margin       5
set clock_wire_layer  M5
set port_tap_reach    $tap_reach
set macro_tap_reach   $tap_reach
set taps_per_net      0
set port_buffer_cell  BUFx4_ASAP7_75t_R
set port_tap_cells    {}
set clock_dont_use    {}

# A speed grade may set the clock lead of each macro master (ps), the port
# lead and reach, the taps that one tree net may feed (0 for any number), the
# port tap sizes to choose from, the port buffers, clock gates kept from the repairs, the hold margin and the
# clock wire estimate of its own. D0 may reach farther for the taps of its
# gated macros, whose gates need the lead plus their own delay, and may put
# more of them on one tree net.
foreach {name variable} {MACRO_LEADS macro_lead PORT_LEAD port_lead PORT_TAP_REACH port_tap_reach TAPS_PER_NET taps_per_net
                         MACRO_TAP_REACH macro_tap_reach MACRO_TAPS_PER_NET macro_taps_per_net
                         PORT_BUFFER_CELL port_buffer_cell PORT_TAP_CELLS port_tap_cells CLOCK_DONT_USE clock_dont_use
                         HOLD_MARGIN hold_margin CLOCK_WIRE_LAYER clock_wire_layer} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}
if {![info exists macro_taps_per_net]} {
  set macro_taps_per_net $taps_per_net
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# The macros leave the tree while it is built; each joins it afterwards where
# its clock arrives about 60 ps ahead of its own registers. A macro behind a
# clock gate of its own (D0) stays on its gate, and the gate's input leaves
# the tree instead, so that the tap feeds the gate. The gate is under
# dont_touch from the floorplan on, which the taps lift for that move alone.
set macro_clocks {}
set macro_gates  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin    [$inst findITerm clk]
    set driver [driver_iterm [$pin getNet]]
    if {$driver ne "" && [[$driver getMTerm] getName] eq "GCLK"} {
      set gate     [$driver getInst]
      set gate_pin [$gate findITerm CLK]
      lappend macro_clocks [list $inst [$gate_pin getNet] $gate_pin]
      lappend macro_gates  $gate
      $gate setDoNotTouch 0
      $gate_pin disconnect
    } else {
      lappend macro_clocks [list $inst [$pin getNet]]
      $pin disconnect
    }
  }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# Nine in ten registers sit behind a clock gate. A gate that drives a wide
# bank through a subtree of its own must stand that much earlier in the tree
# than its registers, and its enable loses the difference (about 120 ps, up
# to 185). The tree builder therefore copies each gate for every cluster of
# its registers and places the copy among them, which needs the gate cells
# that synthesis keeps out.
unset_dont_use [get_lib_cells */ICG*]
if {[llength $clock_dont_use]} {
  set_dont_use [get_lib_cells $clock_dont_use]
}

# The platform's clock wire estimate (51 ohm/um) is that of low layers; the
# trunk runs on M5 and above.
set_wire_rc -clock -layer $clock_wire_layer

# A build may estimate the wires from the tree on in a way of its own
# (CLOCK_ESTIMATE_TCL), after the setting above, which would otherwise end
# it. The 5600 grade estimates from the kit's extraction rules, which read
# its clock nets within 1 ps of the extraction on average where the placement
# estimate read arrival 31 ps late and the macro tap nets up to 49 ps slow
# (run g5600-clock-estimate).
run_hook CLOCK_ESTIMATE_TCL

# Both roots stand at their west pins: core_clk in the middle of the edge,
# cfg_clk beside the register port in the north-west.
clock_tree_synthesis \
  -root_buf $clock_root_cell \
  -buf_list $clock_cells \
  {*}[tool_options clock_tree_synthesis]

# ------------------------------------------------------------------------------
# Macro and port register taps
# ------------------------------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_groups [macro_tap_groups $macro_clocks $macro_lead]

# Input ports are budgeted from the mean clock arrival with no least delay,
# and a scan flop's data input needs about 30 ps of hold at FF, so a register
# behind a port clocked at the mean needs some 60 ps of hold buffers. Clocked
# 20 ps early, within the port skew limit, it needs about a third of that.
# Resets (false for hold) and scan_en (held by case analysis) are left out.
set tap_ports [get_ports {s_str_t* s_len_data* s_len_valid m_code_tready m_len_ready reg_req reg_we reg_addr* reg_wdata* scan_in*}]

# The ready registers of the west ports take no port, and on ordinary leaves
# near the root they came out 42 to 51 ps ahead of the mean of the port
# registers (run mends-3), so the core_clk outputs get taps as well.
set tap_outputs [get_ports {s_str_tready s_len_ready m_code_tdata* m_code_tkeep* m_code_tlast m_code_tvalid m_len_data* m_len_valid}]
set port_groups [port_tap_groups $tap_ports $port_lead $tap_outputs]

place_clock_taps $macro_groups $tap_cell $macro_tap_reach macro_clock_tap $macro_taps_per_net
foreach gate $macro_gates {
  $gate setDoNotTouch 1
}
place_clock_taps $port_groups  $tap_cell $port_tap_reach port_clock_tap  $taps_per_net $port_tap_cells

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------
scan_restitch $block [file join $::env(RESULTS_DIR) 2_place_chains.txt] \
  [file join $::env(RESULTS_DIR) scan_chains.txt]

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints read again now that the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_taps [file join $::env(REPORTS_DIR) 3_cts_clock.rpt] $macro_clocks

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# scan_en is held by case analysis in both modes, and its net would keep all
# its 6,000 loads (slews near 400 ps) unless the hook has case ports buffered.
# The repair sees the tree behind the port only with scan_en free.
repair_design_scan

# Every input but the clocks gets a buffer at its pin, kept from the later
# repairs together with the port's own net. A repair may otherwise remove a
# buffer that timing does not need, or rebuffer the port's net and hang
# logic on the pin again (cfg_rst_n's acknowledge gate on D0). The buffers
# that were on the net before stay free to be sized and buffered.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffer_count 0
foreach port [all_inputs] {
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL" || [get_full_name $port] in $clock_ports} {
    continue
  }
  insert_buffer -net [get_full_name $port] -buffer_cell $port_buffer_cell \
    -buffer_name port_buffer_[incr port_buffer_count] -net_name port_net_$port_buffer_count
  set net [$block findNet [get_full_name $port]]
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
  $net setDoNotTouch 1
}
puts "Ports: $port_buffer_count input buffers inserted"

# An output driven by logic other than a buffer or an inverter, such as a
# handshake output behind its reset gate, gets a buffer at its pin too, kept
# in the same way.
set output_buffer_count 0
foreach port [all_outputs] {
  set bterm  [$block findBTerm [get_full_name $port]]
  set net    [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
    -buffer_name port_output_buffer_[incr output_buffer_count] -net_name port_output_net_$output_buffer_count
  set buffer [[[$bterm getNet] getFirstOutput] getInst]
  if {![string match port_output_buffer_* [$buffer getName]]} {
    error "output [get_full_name $port] is not driven by its new buffer"
  }
  $buffer setDoNotTouch 1
}
puts "Ports: $output_buffer_count output buffers inserted"
repair_timing -setup
report_hold_causes [file join $::env(REPORTS_DIR) 3_cts_hold.rpt]
# The platform's hold cells give several times a small buffer's delay for its area
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $hold_margin

# Large clock buffers keep one M5 strap pitch from a macro's east and west
# edges. The straps over a macro are cut, so the rail segment beside it is
# fed from the first strap past the halo, and on the mended RTL's A0 a
# BUFx12f at 1.6 um from a lookup macro gave the block's worst VSS drop
# (2.12%, against 1.71% before).
set strap_pitch [expr {round(5.4 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set kept_away 0
foreach inst [$block getInsts] {
  if {![regexp {^BUFx(12f|16f|24)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
      || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
    continue
  }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set x_min [$box xMin]
  set x_max [$box xMax]
  set y_mid [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macro_boxes {
    lassign $macro macro_x_min macro_y_min macro_x_max macro_y_max
    if {$y_mid < $macro_y_min || $y_mid > $macro_y_max} {
      continue
    }
    if {$x_min >= $macro_x_max && $x_min - $macro_x_max < $strap_pitch} {
      $inst setLocation [expr {$macro_x_max + $strap_pitch}] [$box yMin]
      incr kept_away
    } elseif {$x_max <= $macro_x_min && $macro_x_min - $x_max < $strap_pitch} {
      $inst setLocation [expr {$macro_x_min - $strap_pitch - ($x_max - $x_min)}] [$box yMin]
      incr kept_away
    }
  }
}
puts "Clock: $kept_away large clock buffers moved a strap pitch from a macro edge"

detailed_placement
check_placement -verbose
run_hook POST_CTS_TCL

global_connect

estimate_parasitics -placement
report_clock_taps [file join $::env(REPORTS_DIR) 3_cts_clock.rpt] $macro_clocks
report_stage_timing 3_cts
save_stage 3_cts

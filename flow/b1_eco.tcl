# ==============================================================================
# b1_eco.tcl
# B1 functional ECO on the routed B0 layout
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

set eco_label  B1
set eco_prefix b1
set eco_base   B0

# ------------------------------------------------------------------------------
# B0 layout with the B0 constraints
# ------------------------------------------------------------------------------
read_libraries
read_db $::env(B1_START)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2    0.15
set_global_routing_layer_adjustment M3    0.10
set_global_routing_layer_adjustment M4-M7 0.05
run_hook PRE_ECO_TCL

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set slew_margin      10
set setup_margin     20
set hold_margin      2
set eco_share_limit  5.0
set scan_cell        SDFHx1_ASAP7_75t_R
set clock_slew_limit 60.0
set tap_radius       30.0
set leaf_new_limit   6
set enable_new_limit 4
set port_inputs      {s_str_* s_len_data* s_len_valid reg_req reg_we reg_addr* reg_wdata* m_code_tready m_len_ready}
set port_outputs     {s_str_tready s_len_ready reg_ack reg_rdata* m_code_* m_len_data* m_len_valid}

# ------------------------------------------------------------------------------
# B0 record
# ------------------------------------------------------------------------------
record_start_layout

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# B0's clock cells keep cell and place, and their nets are not repaired. New
# flip-flops join them only as sinks.
hold_clock_cells

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
file delete [file join $::env(REPORTS_DIR) clock_figures.rpt]
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_eco_timing b1_before
report_clock_figures b0

# ------------------------------------------------------------------------------
# Netlist edit helpers
# ------------------------------------------------------------------------------
set new_insts  {}
set new_nets   [dict create]
set touched    [dict create]
set new_names  [dict create]

# ------------------------------------------------------------------------------
# Grafted cones
# ------------------------------------------------------------------------------
# New registers and their fan-in cones, as the patched synthesis builds them,
# with B0's registers, ports and macros at their edges
source $::env(B1_GRAFT)

proc graft_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    new {
      return [new_net $name]
    }
    pin {
      return [pin_net [find_inst $name] $pin]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "B1: no port $name"
      }
      return [$bterm getNet]
    }
    default {
      error "B1: unknown net reference $reference"
    }
  }
}

set dead_before [dict create]
foreach inst [$block getInsts] {
  if {[dead_gate $inst]} {
    dict set dead_before [$inst getName] 1
  }
}

# Edited nets take placement estimates until the layout is extracted again
estimate_parasitics -placement
global_route -start_incremental
remove_fillers

set graft_flops {}
foreach entry $graft_registers {
  lassign $entry name master clock connections
  set pins {}
  foreach {pin reference} $connections {
    lappend pins $pin [graft_net $reference]
  }
  set inst [add_cell $name $master $pins]
  lappend graft_flops [list $inst $clock]
}
set graft_owner [dict create]
foreach entry $graft_cells {
  lassign $entry name master connections owner
  set pins {}
  foreach {pin reference} $connections {
    lappend pins $pin [graft_net $reference]
  }
  set inst [add_cell "b1_$name" $master $pins]
  dict set graft_owner [$inst getName] $owner
}
puts "B1: [llength $graft_flops] registers and [llength $graft_cells] cone cells grafted"

# ------------------------------------------------------------------------------
# Register port decode
# ------------------------------------------------------------------------------
# A read of 0x0040 reaches the port's decode as a read of COLUMNS (0x0030),
# so the request, acknowledge, reset error, read data and both clock-gate
# enables follow the counter reads, and core_counter[2] tells ESCAPES apart.
# The flops hold complements (QN): a clear address bit reads 1.
for {set bit 0} {$bit < 16} {incr bit} {
  set address_qn($bit) [pin_net [register "u_reg_port.addr_seen\[$bit\]"] QN]
}
set read_qn       [pin_net [register u_reg_port.we_seen] QN]
set request_qn    [pin_net [register u_reg_port.req_seen] QN]
set port_state_qn [list [pin_net [register "u_reg_port.state\[0\]"] QN] [pin_net [register "u_reg_port.state\[1\]"] QN]]
set cfg_reset_qn  [pin_net [register u_cfg_reset_sync.release_second] QN]

# Decoded address bits. A scan input anywhere in the bit's buffer tree takes
# the flop's own net, so that shifting never passes the decode.
foreach bit {4 5 6} {
  foreach net [lrange [tree_nets $address_qn($bit)] 1 end] {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        $iterm connect $address_qn($bit)
      }
    }
  }
  set decode_qn($bit) [new_net decode_address_qn_$bit]
  move_loads $address_qn($bit) $decode_qn($bit) {SI}
}

# Read of an address with bits 15..7 and 5..0 clear
set and_high  [new_net decode_high]
set and_mid   [new_net decode_mid]
set and_low   [new_net decode_low]
set and_read  [new_net decode_read]
set other_set [new_net decode_other_set]
add_cell b1_decode_high AND4x1_ASAP7_75t_R [list A $address_qn(15) B $address_qn(14) C $address_qn(13) D $address_qn(12) Y $and_high]
add_cell b1_decode_mid  AND4x1_ASAP7_75t_R [list A $address_qn(11) B $address_qn(10) C $address_qn(9)  D $address_qn(8)  Y $and_mid]
add_cell b1_decode_low  AND4x1_ASAP7_75t_R [list A $address_qn(7)  B $address_qn(5)  C $address_qn(4)  D $address_qn(3)  Y $and_low]
add_cell b1_decode_read AND4x1_ASAP7_75t_R [list A $address_qn(2)  B $address_qn(1)  C $address_qn(0)  D $read_qn        Y $and_read]
add_cell b1_decode_other NAND4xp75_ASAP7_75t_R [list A $and_high B $and_mid C $and_low D $and_read Y $other_set]

# ESCAPES read, and the address that the decode sees
set escapes      [new_net decode_escapes]
set escapes_n    [new_net decode_escapes_n]
add_cell b1_decode_escapes   NOR2xp33_ASAP7_75t_R [list A $other_set B $address_qn(6) Y $escapes]
add_cell b1_decode_escapes_n OR2x2_ASAP7_75t_R    [list A $other_set B $address_qn(6) Y $escapes_n]
add_cell b1_decode_bit6      OR2x2_ASAP7_75t_R    [list A $address_qn(6) B $escapes   Y $decode_qn(6)]
add_cell b1_decode_bit5      AND2x2_ASAP7_75t_R   [list A $address_qn(5) B $escapes_n Y $decode_qn(5)]
add_cell b1_decode_bit4      AND2x2_ASAP7_75t_R   [list A $address_qn(4) B $escapes_n Y $decode_qn(4)]

# ------------------------------------------------------------------------------
# Revision in ID
# ------------------------------------------------------------------------------
# reg_rdata[0] takes 1 where the port finishes a read of ID (address 0) out
# of reset, in state PORT_IDLE with the request seen
set id_bit     [register "u_reg_port.reg_rdata\[0\]"]
set id_old     [pin_net $id_bit D]
set id_request [new_net id_request]
set id_other   [new_net id_other]
set id_read    [new_net id_read]
set id_data    [new_net id_data]
add_cell b1_id_request NOR2xp33_ASAP7_75t_R [list A $request_qn B $cfg_reset_qn Y $id_request]
add_cell b1_id_other   NAND4xp25_ASAP7_75t_R [list A $address_qn(6) B [lindex $port_state_qn 0] C [lindex $port_state_qn 1] D $id_request Y $id_other]
add_cell b1_id_read    NOR2xp33_ASAP7_75t_R [list A $other_set B $id_other Y $id_read]
[$id_bit findITerm D] disconnect
[$id_bit findITerm D] connect $id_data
add_cell b1_id_data    OR2x2_ASAP7_75t_R    [list A $id_old B $id_read Y $id_data]

# ------------------------------------------------------------------------------
# Count select in the register core
# ------------------------------------------------------------------------------
# In CORE_DECODE (state 001) with counter[2] set, core_rdata[31:0] load
# ESCAPES in place of the old counters' select
set core_state_qn {}
foreach bit {0 1 2} {
  lappend core_state_qn [pin_net [register "u_reg_core.state\[$bit\]"] QN]
}
# One select pair for each byte, so that no select drives the whole word
set counter_qn    [pin_net [register "u_reg_core.counter\[2\]"] QN]
set select_low    [new_net select_low]
add_cell b1_select_low NOR2x1_ASAP7_75t_R [list A $counter_qn B [lindex $core_state_qn 0] Y $select_low]
for {set byte 0} {$byte < 4} {incr byte} {
  set select($byte)   [new_net select_$byte]
  set select_n($byte) [new_net select_n_$byte]
  add_cell b1_select_$byte   AND3x1_ASAP7_75t_R    [list A $select_low B [lindex $core_state_qn 1] C [lindex $core_state_qn 2] Y $select($byte)]
  add_cell b1_select_n_$byte NAND3xp33_ASAP7_75t_R [list A $select_low B [lindex $core_state_qn 1] C [lindex $core_state_qn 2] Y $select_n($byte)]
}

for {set bit 0} {$bit < 32} {incr bit} {
  set byte     [expr {$bit / 8}]
  set flop     [register "u_reg_core.core_rdata\[$bit\]"]
  set old_data [pin_net $flop D]
  set old_n    [new_net count_old_n_$bit]
  set data     [new_net count_data_$bit]
  set escapes_qn [pin_net [register "u_reg_core.g_count\[4\].segment\[$bit\]"] QN]
  add_cell b1_count_old_n_$bit INVxp67_ASAP7_75t_R [list A $old_data Y $old_n]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $data
  add_cell b1_count_data_$bit OAI22xp5_ASAP7_75t_R \
    [list A1 $select_n($byte) A2 $escapes_qn B1 $select($byte) B2 $old_n Y $data]
}
puts "B1: [llength $new_insts] instances added by graft and hand patch"

# ------------------------------------------------------------------------------
# Sweep
# ------------------------------------------------------------------------------
# Gates of B0 that the patch left driving nothing go, with their nets
set swept 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && ![dict exists $dead_before $name] && ![$inst isDoNotTouch] && [dead_gate $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr swept
      set again 1
    }
  }
}
puts "B1: $swept dead gates swept"

# ------------------------------------------------------------------------------
# Clock leaves for the new flip-flops
# ------------------------------------------------------------------------------
# Each new flip-flop hangs on a leaf net of its own clock: the port's tree, or
# the tree below its clock gate. Of the leaves that pass nearest, it takes the
# one with the most transition margin, counting 3 ps for each new flip-flop
# already given to it and half a ps for each um from the leaf's nearest pin,
# with at most six new ones on a leaf. Clock cells are frozen, so nothing else
# changes in the trees. The leaf is chosen before the new cells are legalized,
# and each new flip-flop is placed near the leaf's nearest pin.
collect_clock_leaves

set leaf_load  [dict create]
set leaf_slews [dict create]
set flop_clock [dict create]
set flop_leaf  [dict create]

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# Each new cell starts at the mean of the B0 cells on its small nets, then
# moves to the mean of all its neighbours, new ones included, a few dozen
# times. Large nets (resets, scan enable, clocks) do not pull. The legalizer
# then puts the cells into the free sites nearest, with B0's cells fixed.
set anchor_fanout 16

set neighbours [dict create]
set anchors    [dict create]
foreach inst $new_insts {
  set name [$inst getName]
  dict set neighbours $name {}
  dict set anchors    $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > $anchor_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {$other_name eq $name} {
        continue
      }
      if {[dict exists $new_names $other_name]} {
        dict lappend neighbours $name $other_name
      } else {
        dict lappend anchors $name [instance_center $other_inst]
      }
    }
  }
}

# The ESCAPES counter and its cone sit beside BYTES_OUT's counter, and its
# step register beside BYTES_OUT's, in the register core, so that only the
# 4-bit count crosses the strip from the select stage
set home_weight  6
set counter_home [centroid {u_reg_core.g_count\[3\].*}]
set step_home    [centroid {u_reg_core.step\[3\]*}]
foreach inst $new_insts {
  set name  [string map {\\[ [ \\] ]} [$inst getName]]
  set owner [expr {[dict exists $graft_owner [$inst getName]] ? [dict get $graft_owner [$inst getName]] : $name}]
  set home  ""
  if {[string match {u_reg_core.g_count\[4\].*} $owner]} {
    set home $counter_home
  } elseif {[string match {u_reg_core.escape_step*} $name]} {
    set home $step_home
  }
  if {$home ne ""} {
    dict lappend anchors [$inst getName] {*}[lrepeat $home_weight $home]
  }
}

set core_box [$block getCoreArea]
set core_center [list [expr {([$core_box xMin] + [$core_box xMax]) / 2}] [expr {([$core_box yMin] + [$core_box yMax]) / 2}]]
set position [dict create]
foreach inst $new_insts {
  set points [dict get $anchors [$inst getName]]
  if {[llength $points] == 0} {
    dict set position [$inst getName] $core_center
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  dict set position [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
for {set pass 0} {$pass < 40} {incr pass} {
  set next [dict create]
  foreach inst $new_insts {
    set name   [$inst getName]
    set points [dict get $anchors $name]
    foreach other [dict get $neighbours $name] {
      lappend points [dict get $position $other]
    }
    if {[llength $points] == 0} {
      dict set next $name [dict get $position $name]
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    dict set next $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
  set position $next
}

# B0's cells stay where they are while the legalizer runs
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Each new flip-flop moves most of the way to its clock leaf's nearest pin
foreach entry $graft_flops {
  lassign $entry inst clock
  set clock [list {*}$clock]
  if {![dict exists $leaves $clock]} {
    error "B1: no clock leaf under '$clock' for [$inst getName]"
  }
  dict set flop_clock [$inst getName] $clock
  set leaf [lindex [choose_leaf $inst $clock] 0]
  dict set flop_leaf [$inst getName] $leaf
  dict incr leaf_load [$leaf getName]
  lassign [instance_center $inst] x y
  lassign [nearest_pin $leaf $inst] pin_x pin_y
  set x [expr {round(0.3 * $x + 0.7 * $pin_x)}]
  set y [expr {round(0.3 * $y + 0.7 * $pin_y)}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  dict set position [$inst getName] [list $x $y]
}
set leaf_load [dict create]
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved_far 0
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [instance_center $inst] placed_x placed_y
  set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  if {$distance > 10.0} {
    incr moved_far
  }
}
puts "B1: [llength $new_insts] new cells placed, $moved_far of them over 10 um from their aim"

# ------------------------------------------------------------------------------
# Taps on buffered nets
# ------------------------------------------------------------------------------
set retapped 0
set tree_cache [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set key [$net getName]
    if {![dict exists $tree_cache $key]} {
      dict set tree_cache $key [tree_nets $net]
    }
    set nets [dict get $tree_cache $key]
    if {[llength $nets] < 2} {
      continue
    }
    set tap [nearest_tap $nets $inst]
    if {$tap ne $net} {
      $iterm disconnect
      $iterm connect $tap
      incr retapped
    }
  }
}
puts "B1: $retapped new loads moved to the nearest net of their buffer tree"

# ------------------------------------------------------------------------------
# Clock leaves for the new flip-flops
# ------------------------------------------------------------------------------
# Each new flip-flop hangs on the leaf chosen for it at placement
set clock_report [open [file join $::env(REPORTS_DIR) b1_clock_sinks.rpt] w]
foreach entry $graft_flops {
  lassign $entry inst clock
  set clock [list {*}$clock]
  if {![dict exists $leaves $clock]} {
    error "B1: no clock leaf under '$clock' for [$inst getName]"
  }
  set best [dict get $flop_leaf [$inst getName]]
  set best_far [tcl::mathop::+ {*}[lmap a [instance_center $inst] b [nearest_pin $best $inst] {expr {abs($a - $b)}}]]
  hang_flop $inst $best
  puts $clock_report [format "%-60s %-40s slew %.1f ps, +%d, %.1f um" [$inst getName] [$best getName] \
    [dict get $leaf_slews [$best getName]] [dict get $leaf_load [$best getName]] [expr {$best_far / double($dbu)}]]
}
close $clock_report

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The scan enable comes from the nearest net of its tree that has taken fewer
# than four new flip-flops. Each new flip-flop
# joins the chain of its own clock that passes nearest, between the two
# members around it in the chain's west-to-east order, so no chain gets a new
# end and no long scan wire appears.
set enable_nets [enable_tree_nets [[$block findBTerm scan_en] getNet]]
set enable_load [dict create]
foreach entry $graft_flops {
  set inst [lindex $entry 0]
  set open_nets {}
  foreach net $enable_nets {
    set name [$net getName]
    if {![dict exists $enable_load $name] || [dict get $enable_load $name] < $enable_new_limit} {
      lappend open_nets $net
    }
  }
  set tap [nearest_tap $open_nets $inst]
  [$inst findITerm SE] connect $tap
  dict incr enable_load [$tap getName]
}

read_chains $::env(B1_START_CHAINS)
foreach entry $graft_flops {
  lassign $entry inst clock
  if {[lindex $clock 0] eq "port"} {
    set root [lindex $clock 1]
  } else {
    set root [lindex [clock_root [[[find_inst [lindex $clock 1]] findITerm CLK] getNet]] 1]
  }
  join_chain $inst $root
}
write_chains $::env(B1_CHAINS)

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) b1_congestion.rpt]
eco_detailed_route
report_route_markers

extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_eco_timing b1_grafted
report_clock_figures grafted

# ------------------------------------------------------------------------------
# Clock leaves on the routed wires
# ------------------------------------------------------------------------------
# A leaf that the new flip-flops have taken past the aim, by the extracted
# wires, gives up the new flip-flop farthest from its driver to another leaf,
# and the moved clock pins are routed again. Clock cells stay frozen.
set clock_slew_aim [expr {$clock_slew_limit - 6.0}]
for {set pass 1} {$pass <= 4} {incr pass} {
  set leaf_slews [dict create]
  set over {}
  foreach name [dict keys $leaf_load] {
    set net [$block findNet $name]
    if {[dict get $leaf_load $name] > 0 && [leaf_slew $net] > $clock_slew_aim} {
      lappend over $net
    }
  }
  puts "B1: clock pass $pass, [llength $over] leaves over [format %.1f $clock_slew_aim] ps"
  if {[llength $over] == 0} {
    break
  }
  estimate_parasitics -placement
  global_route -start_incremental
  set skip [lmap net $over {$net getName}]
  foreach net $over {
    lassign [instance_center [[output_iterm $net] getInst]] driver_x driver_y
    set farthest ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $flop_clock [$inst getName]]} {
        continue
      }
      lassign [instance_center $inst] x y
      set far [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$farthest eq "" || $far > $farthest_far} {
        set farthest     $inst
        set farthest_far $far
      }
    }
    set leaf [lindex [choose_leaf $farthest [dict get $flop_clock [$farthest getName]] $skip] 0]
    hang_flop $farthest $leaf
    puts "B1: [$farthest getName] moves from [$net getName] to [$leaf getName]"
  }
  global_route -end_incremental
  eco_detailed_route
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
}
report_clock_figures clock_leaves

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The first round frees only the new cells and the B0 cells on their nets.
# Where limits or timing still fail, a second round frees every cell but the
# clock trees.
set free [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      dict set free [[$other getInst] getName] 1
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $free $name] || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
  lappend held_cells $inst
}
puts "B1: repair round 1 frees [dict size $free] cells, holds [llength $held_cells]"

run_hook ECO_REPAIR_TCL
report_route_markers
report_eco_timing b1_round_1
report_clock_figures round_1

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
if {![timing_met]} {
  puts "B1: repair round 2 frees every cell but the clock trees"
  foreach inst $held_cells {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  run_hook ECO_REPAIR_TCL
  report_route_markers
  report_eco_timing b1_round_2
  report_clock_figures round_2
}

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
# Case analysis holds scan_en, so the routed repair sees no slew on its tree,
# which the new flip-flops load. A design repair with scan_en free buffers
# what is near the limit, as B0's repair does.
remove_fillers
global_route -start_incremental
repair_design_scan -slew_margin $slew_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) b1_congestion.rpt]
eco_detailed_route
report_route_markers
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_eco_timing b1_scan_enable
report_clock_figures scan_enable

foreach inst $held_cells {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
return_fillers

# ------------------------------------------------------------------------------
# Frozen parts
# ------------------------------------------------------------------------------
check_frozen_cells

# ------------------------------------------------------------------------------
# ECO size
# ------------------------------------------------------------------------------
# Fillers are left out on both sides; the base is B0's instance count
lassign [count_eco_changes] added_names resized moved removed
set added [llength $added_names]
set touched [expr {$added + $resized + $moved + $removed}]
set share   [expr {100.0 * $touched / $start_count}]
set report [open [file join $::env(REPORTS_DIR) eco_size.rpt] w]
puts $report [format "base %d B0 instances (fillers left out)" $start_count]
puts $report [format "added %d, resized %d, moved %d, removed %d" $added $resized $moved $removed]
puts $report [format "touched %d, %.2f%% of the base, limit %.1f%%" $touched $share $eco_share_limit]
puts $report [format "graft %d registers and %d cone cells, hand patch %d cells, swept %d" \
  [llength $graft_registers] [llength $graft_cells] [expr {[llength $new_insts] - [llength $graft_registers] - [llength $graft_cells]}] $swept]
close $report
puts [format "B1: added %d, resized %d, moved %d, removed %d: %.2f%% of %d" \
  $added $resized $moved $removed $share $start_count]
if {$share > $eco_share_limit} {
  error [format "the ECO touched %.2f%% of B0's instances, over %.1f%%" $share $eco_share_limit]
}

# ------------------------------------------------------------------------------
# B1 database, netlist and GDS
# ------------------------------------------------------------------------------
write_eco_results

# ------------------------------------------------------------------------------
# Final figures
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_eco_timing b1_after
report_clock_figures final

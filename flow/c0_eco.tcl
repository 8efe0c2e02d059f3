# ==============================================================================
# c0_eco.tcl
# C0 spare groups and ID tie cells on routed B1
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

set eco_label  C0
set eco_prefix c0
set eco_base   B1

# ------------------------------------------------------------------------------
# B1 layout with the B0 constraints
# ------------------------------------------------------------------------------
read_libraries
read_db $::env(C0_START)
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
set slew_margin       10
set setup_margin      20
set hold_margin       2
set clock_slew_limit  60.0
set leaf_slew_aim     54.0
set leaf_sink_cost    1.5
set leaf_radius       6.0
set tap_radius        30.0
set leaf_new_limit    2
set enable_new_limit  4
set spare_bound       40.0
set dense_groups      4
set site_rounds       10
set group_reach       12.0
set dense_units       {u_reg_port.* u_reg_core.*}
set port_inputs       {s_str_* s_len_data* s_len_valid reg_req reg_we reg_addr* reg_wdata* m_code_tready m_len_ready}
set port_outputs      {s_str_tready s_len_ready reg_ack reg_rdata* m_code_* m_len_data* m_len_valid}

# ------------------------------------------------------------------------------
# B1 record
# ------------------------------------------------------------------------------
record_start_layout
hold_clock_cells

file delete [file join $::env(REPORTS_DIR) clock_figures.rpt]
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_eco_timing c0_before
report_clock_figures b1

set new_insts  {}
set new_nets   [dict create]
set new_names  [dict create]

# ------------------------------------------------------------------------------
# Spare groups and ID bits from the synthesis
# ------------------------------------------------------------------------------
source $::env(C0_SPARES)
puts "C0: [llength $spare_groups] spare groups, [llength $id_bits] ID bits"

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------
# Leaves of the port trees only, so that a spare flip-flop is clocked as the
# RTL clocks it, ungated
collect_clock_leaves
set leaf_load  [dict create]
set leaf_slews [dict create]

proc leaf_pins {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend points [instance_center [$iterm getInst]]
  }
  return $points
}

# ------------------------------------------------------------------------------
# Group sites
# ------------------------------------------------------------------------------
# Sites are picked by the standard cells' places. Each new site goes to the
# cell that lies farthest from every site so far; the cfg_clk groups take
# theirs in the register port alone. Ten rounds then move each core_clk site
# to the cell nearest the middle of the cells that it serves, which lowers
# the farthest distance. The last groups double the density in the register
# port and register core, each at the cell there that lies farthest from
# every site.
set cell_x     {}
set cell_y     {}
set cell_dense {}
set cell_port  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} {
    continue
  }
  set name  [string map {\\[ [ \\] ]} [$inst getName]]
  set dense 0
  foreach pattern $dense_units {
    if {[string match $pattern $name]} {
      set dense 1
    }
  }
  lassign [instance_center $inst] x y
  lappend cell_x     $x
  lappend cell_y     $y
  lappend cell_dense $dense
  lappend cell_port  [string match u_reg_port.* $name]
}

proc site_distances {sites} {
  set nearest {}
  set owner   {}
  foreach x $::cell_x y $::cell_y {
    set best      1e18
    set best_site -1
    set index     0
    foreach site $sites {
      set far [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
      if {$far < $best} {
        set best      $far
        set best_site $index
      }
      incr index
    }
    lappend nearest $best
    lappend owner   $best_site
  }
  return [list $nearest $owner]
}

proc farthest_cell {nearest mask} {
  set best       -1
  set best_score -1
  set index      0
  foreach distance $nearest allowed $mask {
    if {$allowed && $distance > $best_score} {
      set best       $index
      set best_score $distance
    }
    incr index
  }
  return [list [lindex $::cell_x $best] [lindex $::cell_y $best]]
}

proc nearest_cell {x y} {
  set best ""
  foreach cell_x $::cell_x cell_y $::cell_y {
    set far [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $far < $best_far} {
      set best     [list $cell_x $cell_y]
      set best_far $far
    }
  }
  return $best
}

# A cfg_clk group's site is a register-port cell with a cfg_clk leaf pin
# within the group's reach, since its flip-flop hangs from that leaf and the
# register port's cells can lie far from the cfg_clk tree
set cfg_leaf_points {}
foreach net [dict get $leaves [list port cfg_clk]] {
  lappend cfg_leaf_points {*}[leaf_pins $net]
}
set cell_cfg {}
foreach x $cell_x y $cell_y port $cell_port {
  set near 0
  if {$port} {
    foreach point $cfg_leaf_points {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= ($leaf_radius + $group_reach) * $dbu} {
        set near 1
        break
      }
    }
  }
  lappend cell_cfg $near
}

set cfg_count 0
foreach group $spare_groups {
  if {[lindex $group 1] eq "cfg_clk"} {
    incr cfg_count
  }
}
set base_count [expr {[llength $spare_groups] - $dense_groups}]
set all_cells  [lrepeat [llength $cell_x] 1]
set sites      {}
set nearest    [lrepeat [llength $cell_x] 1e18]
for {set site 0} {$site < $base_count} {incr site} {
  set point [farthest_cell $nearest [expr {$site < $cfg_count ? $cell_cfg : $all_cells}]]
  lappend sites $point
  lassign [site_distances [list $point]] distances
  set nearest [lmap old $nearest new $distances {expr {min($old, $new)}}]
}

for {set round 0} {$round < $site_rounds} {incr round} {
  lassign [site_distances $sites] nearest owner
  set spans [dict create]
  foreach x $cell_x y $cell_y site $owner {
    set sum        [expr {$x + $y}]
    set difference [expr {$x - $y}]
    if {![dict exists $spans $site]} {
      dict set spans $site [list $sum $sum $difference $difference]
    } else {
      lassign [dict get $spans $site] sum_low sum_high difference_low difference_high
      dict set spans $site [list [expr {min($sum_low, $sum)}] [expr {max($sum_high, $sum)}] \
        [expr {min($difference_low, $difference)}] [expr {max($difference_high, $difference)}]]
    }
  }
  for {set site $cfg_count} {$site < $base_count} {incr site} {
    if {![dict exists $spans $site]} {
      continue
    }
    lassign [dict get $spans $site] sum_low sum_high difference_low difference_high
    set sum        [expr {($sum_low + $sum_high) / 2.0}]
    set difference [expr {($difference_low + $difference_high) / 2.0}]
    lset sites $site [nearest_cell [expr {($sum + $difference) / 2.0}] [expr {($sum - $difference) / 2.0}]]
  }
}

lassign [site_distances $sites] nearest
for {set site $base_count} {$site < [llength $spare_groups]} {incr site} {
  set point [farthest_cell $nearest $cell_dense]
  lappend sites $point
  lassign [site_distances [list $point]] distances
  set nearest [lmap old $nearest new $distances {expr {min($old, $new)}}]
}
set worst_planned [expr {[tcl::mathfunc::max {*}$nearest] / double($dbu)}]

# Nearest leaf pin of a port clock whose leaf stays under the aim with one
# more sink
proc nearest_leaf {clock x y} {
  set best ""
  foreach net [dict get $::leaves [list port $clock]] {
    set name [$net getName]
    if {[dict exists $::leaf_load $name] && [dict get $::leaf_load $name] >= $::leaf_new_limit} {
      continue
    }
    if {![dict exists $::leaf_slews $name]} {
      dict set ::leaf_slews $name [leaf_slew $net]
    }
    set added [expr {[dict exists $::leaf_load $name] ? [dict get $::leaf_load $name] : 0}]
    if {[dict get $::leaf_slews $name] + $::leaf_sink_cost * ($added + 1) > $::leaf_slew_aim} {
      continue
    }
    foreach point [leaf_pins $net] {
      lassign $point pin_x pin_y
      set far [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $far < [lindex $best 3]} {
        set best [list $net $pin_x $pin_y $far]
      }
    }
  }
  return $best
}

# Groups with a flip-flop take the sites nearest a leaf of their clock, the
# others the rest. A flip-flop stands within the leaf radius of its leaf's
# pin, on the way to its group's site.
set site_leaf {}
foreach site $sites {
  lappend site_leaf [nearest_leaf core_clk {*}$site]
}
set free_sites {}
for {set site $cfg_count} {$site < [llength $sites]} {incr site} {
  lappend free_sites [list $site [lindex $site_leaf $site 3]]
}
set free_sites [lsort -real -index 1 $free_sites]

set group_sites [dict create]
set group_site_index [dict create]
set group_leaf  [dict create]
set group_flop  [dict create]
set flopless    {}
set next_free   0
set last_free   [expr {[llength $free_sites] - 1}]
set cfg_site    0
foreach group $spare_groups {
  lassign $group index clock cells
  set has_flop [expr {[lsearch -glob [lmap cell $cells {lindex $cell 1}] SDF*] >= 0}]
  if {$clock eq "cfg_clk"} {
    set site $cfg_site
    incr cfg_site
    set leaf [nearest_leaf cfg_clk {*}[lindex $sites $site]]
  } elseif {$has_flop} {
    set site [lindex $free_sites $next_free 0]
    incr next_free
    set leaf [nearest_leaf core_clk {*}[lindex $sites $site]]
  } else {
    set site [lindex $free_sites $last_free 0]
    incr last_free -1
    set leaf ""
    lappend flopless $index
  }
  lassign [lindex $sites $site] x y

  # A site just beyond the reach of its leaf moves towards the leaf's pin
  # until the group is within reach
  set reach [expr {($leaf_radius + $group_reach) * $dbu}]
  if {$has_flop && $leaf ne "" && [lindex $leaf 3] > $reach} {
    lassign $leaf - pin_x pin_y far
    set pull [expr {($reach - $dbu / 10) / double($far)}]
    set x    [expr {round($pin_x + ($x - $pin_x) * $pull)}]
    set y    [expr {round($pin_y + ($y - $pin_y) * $pull)}]
    set leaf [nearest_leaf $clock $x $y]
    puts [format "C0: group %d site pulled to %.1f %.1f um, within reach of its leaf" $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  dict set group_sites $index [list $x $y]
  dict set group_site_index $index $site
  if {$has_flop} {
    if {$leaf eq "" || [lindex $leaf 3] > $reach} {
      error [format "C0: group %d has a flip-flop but no leaf within %.0f um of its site at %.1f %.1f um (nearest %s)" $index \
        [expr {$leaf_radius + $group_reach}] [expr {[lindex $sites $site 0] / double($dbu)}] [expr {[lindex $sites $site 1] / double($dbu)}] \
        [expr {$leaf eq "" ? "none" : [format "%.1f um" [expr {[lindex $leaf 3] / double($dbu)}]]}]]
    }
    lassign $leaf net pin_x pin_y far
    dict set group_leaf $index $net
    dict incr leaf_load [$net getName]
  }
  puts [format "C0: group %d on %s at %.1f %.1f um, %s" $index $clock [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$has_flop ? [format "%s %.1f um away" [$net getName] [expr {$far / double($dbu)}]] : "no flip-flop"}]]
}

# The pulls above move sites off the places that the rounds found, which can
# leave the cells that a pulled site served beyond the bound. More rounds
# therefore move every core_clk group's site to the middle of the cells that
# it serves while a flip-flop group's site stays within reach of its leaf.
# The best round is kept, and the farthest cell is read on these sites.
proc pull_to_leaf {x y net} {
  set reach [expr {($::leaf_radius + $::group_reach) * $::dbu}]
  set best  ""
  foreach point [leaf_pins $net] {
    lassign $point pin_x pin_y
    set far [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $far < [lindex $best 2]} {
      set best [list $pin_x $pin_y $far]
    }
  }
  lassign $best pin_x pin_y far
  if {$far <= $reach} {
    return [list $x $y]
  }
  set pull [expr {($reach - $::dbu / 10) / double($far)}]
  return [list [expr {round($pin_x + ($x - $pin_x) * $pull)}] [expr {round($pin_y + ($y - $pin_y) * $pull)}]]
}

set movable {}
foreach group $spare_groups {
  lassign $group index clock cells
  if {$clock ne "cfg_clk" && [dict exists $group_site_index $index] && [dict get $group_site_index $index] < $base_count} {
    lappend movable $index
  }
}
set order      [dict keys $group_sites]
set best_sites $group_sites
set best_worst 1e18
for {set round 0} {$round <= $site_rounds} {incr round} {
  lassign [site_distances [lmap index $order {dict get $group_sites $index}]] nearest owner
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst < $best_worst} {
    set best_worst $worst
    set best_sites $group_sites
  }
  if {$round == $site_rounds} {
    break
  }
  set spans [dict create]
  foreach x $cell_x y $cell_y site $owner {
    set sum        [expr {$x + $y}]
    set difference [expr {$x - $y}]
    if {![dict exists $spans $site]} {
      dict set spans $site [list $sum $sum $difference $difference]
    } else {
      lassign [dict get $spans $site] sum_low sum_high difference_low difference_high
      dict set spans $site [list [expr {min($sum_low, $sum)}] [expr {max($sum_high, $sum)}] \
        [expr {min($difference_low, $difference)}] [expr {max($difference_high, $difference)}]]
    }
  }
  foreach index $movable {
    set site [lsearch -exact $order $index]
    if {![dict exists $spans $site]} {
      continue
    }
    lassign [dict get $spans $site] sum_low sum_high difference_low difference_high
    set sum        [expr {($sum_low + $sum_high) / 2.0}]
    set difference [expr {($difference_low + $difference_high) / 2.0}]
    set point [nearest_cell [expr {($sum + $difference) / 2.0}] [expr {($sum - $difference) / 2.0}]]
    if {[dict exists $group_leaf $index]} {
      set point [pull_to_leaf {*}$point [dict get $group_leaf $index]]
    }
    dict set group_sites $index $point
  }
}
set group_sites   $best_sites
set worst_planned [expr {$best_worst / double($dbu)}]

# Each flip-flop stands within the leaf radius of its leaf's nearest pin, on
# the way to its group's site
set reach [expr {($leaf_radius + $group_reach) * $dbu}]
dict for {index net} $group_leaf {
  lassign [dict get $group_sites $index] x y
  set best ""
  foreach point [leaf_pins $net] {
    lassign $point pin_x pin_y
    set far [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $far < [lindex $best 2]} {
      set best [list $pin_x $pin_y $far]
    }
  }
  lassign $best pin_x pin_y far
  if {$far > $reach} {
    error [format "C0: group %d lies %.1f um from its leaf %s after the rounds" $index [expr {$far / double($dbu)}] [$net getName]]
  }
  set share [expr {$far > $leaf_radius * $dbu ? ($leaf_radius * $dbu) / $far : 1.0}]
  dict set group_flop $index [list [expr {round($pin_x + ($x - $pin_x) * $share)}] [expr {round($pin_y + ($y - $pin_y) * $share)}]]
  puts [format "C0: group %d at %.1f %.1f um after the rounds, %s %.1f um away" $index \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$net getName] [expr {$far / double($dbu)}]]
}
puts [format "C0: %d groups, %d without a flip-flop, farthest cell %.1f um" \
  [dict size $group_sites] [llength $flopless] $worst_planned]
if {$worst_planned > $spare_bound} {
  error [format "C0: the planned groups leave a cell %.1f um from the nearest, over %.1f um" $worst_planned $spare_bound]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
estimate_parasitics -placement
global_route -start_incremental
remove_fillers

set spare_flops  [dict create]
set spare_cells  {}
foreach group $spare_groups {
  lassign $group index clock cells
  set tie_net [new_net spare_tie_$index]
  foreach cell $cells {
    lassign $cell name master connections
    set has_flop [dict exists $group_leaf $index]
    if {[string match SDF* $master] && !$has_flop} {
      continue
    }
    set pins {}
    foreach {pin reference} $connections {
      if {$reference eq "tie"} {
        if {$pin ne "SI"} {
          lappend pins $pin $tie_net
        }
      }
    }
    set inst [add_cell $name $master $pins]
    lappend spare_cells $inst
    if {[string match TIE* $master]} {
      [$inst findITerm L] connect $tie_net
    }
    if {[string match SDF* $master]} {
      dict set spare_flops $index $inst
    }
  }
}
puts "C0: [llength $spare_cells] spare cells made, [dict size $spare_flops] of them flip-flops"

# ------------------------------------------------------------------------------
# ID bits
# ------------------------------------------------------------------------------
# Each bit of ID [7:0] takes its value from one of two tie cells that stand
# side by side, so that a metal change can move it to the other. The other
# cell drives a net of its own with no load, as in the synthesized netlist,
# so that both cells of a pair stay in every netlist written from the layout. A read of
# ID loads reg_rdata[bit] with the bit where the released layout loaded the
# constant: bit 0 through B1's OR of the ID read, bits 1 to 7 through a new
# AND-OR gate ahead of the register.
set id_source [pin_net [find_inst b1_id_data] B]
set id_cells  {}
foreach entry $id_bits {
  lassign $entry bit value high_name high_master low_name low_master
  set high   [add_cell $high_name $high_master {}]
  set low    [add_cell $low_name $low_master {}]
  set id_net   [new_net id_bit_$bit]
  set open_net [new_net id_open_$bit]
  if {$value} {
    [$high findITerm H] connect $id_net
    [$low findITerm L] connect $open_net
  } else {
    [$low findITerm L] connect $id_net
    [$high findITerm H] connect $open_net
  }
  set flop [register "u_reg_port.reg_rdata\[$bit\]"]
  if {$bit == 0} {
    set gate [find_inst b1_id_data]
    set gated [new_net id_read_0]
    [$gate findITerm B] disconnect
    [$gate findITerm B] connect $gated
    set cell [add_cell c0_id_and_0 AND2x2_ASAP7_75t_R [list A $id_source B $id_net Y $gated]]
  } else {
    set old_data [pin_net $flop D]
    set data     [new_net id_data_$bit]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $data
    set cell [add_cell c0_id_data_$bit AO21x1_ASAP7_75t_R [list A1 $id_source A2 $id_net B $old_data Y $data]]
  }
  lappend id_cells [list $bit $flop $cell $high $low]
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------
# B1's cells stay where they are while the legalizer runs. A group's cells
# start at its site and its flip-flop near its leaf; an ID bit's gate and tie
# cells start at its register.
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

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set aims [dict create]
foreach group $spare_groups {
  lassign $group index clock cells
  foreach cell $cells {
    set inst [$block findInst [escaped [lindex $cell 0]]]
    if {$inst eq "NULL"} {
      continue
    }
    if {[string match SDF* [lindex $cell 1]]} {
      lassign [dict get $group_flop $index] x y
    } else {
      lassign [dict get $group_sites $index] x y
    }
    place_at $inst $x $y
    dict set aims [$inst getName] [list $x $y]
  }
}
foreach entry $id_cells {
  lassign $entry bit flop cell high low
  lassign [instance_center $flop] x y
  foreach inst [list $cell $high $low] {
    place_at $inst $x $y
    dict set aims [$inst getName] [list $x $y]
  }
}

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set far_cells 0
set worst_shift 0.0
dict for {name aim} $aims {
  lassign $aim x y
  lassign [instance_center [$block findInst $name]] placed_x placed_y
  set shift [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set worst_shift [expr {max($worst_shift, $shift)}]
  if {$shift > 10.0} {
    incr far_cells
  }
}
puts [format "C0: %d new cells placed, %d over 10 um from their aim, worst %.1f um" \
  [llength $new_insts] $far_cells $worst_shift]

# ------------------------------------------------------------------------------
# Spare flip-flops: clock, scan enable and chains
# ------------------------------------------------------------------------------
set clock_report [open [file join $::env(REPORTS_DIR) c0_clock_sinks.rpt] w]
set leaf_load [dict create]
dict for {index flop} $spare_flops {
  set leaf [dict get $group_leaf $index]
  hang_flop $flop $leaf
  lassign [nearest_pin $leaf $flop] pin_x pin_y
  lassign [instance_center $flop] x y
  puts $clock_report [format "%-32s %-40s slew %.1f ps, +%d, %.1f um" [$flop getName] [$leaf getName] \
    [dict get $leaf_slews [$leaf getName]] [dict get $leaf_load [$leaf getName]] \
    [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]]
}
close $clock_report

set enable_nets [enable_tree_nets [[$block findBTerm scan_en] getNet]]
set enable_load [dict create]
dict for {index flop} $spare_flops {
  set open_nets {}
  foreach net $enable_nets {
    set name [$net getName]
    if {![dict exists $enable_load $name] || [dict get $enable_load $name] < $enable_new_limit} {
      lappend open_nets $net
    }
  }
  set tap [nearest_tap $open_nets $flop]
  [$flop findITerm SE] connect $tap
  dict incr enable_load [$tap getName]
}

read_chains $::env(C0_START_CHAINS)
set flop_chain [dict create]
foreach index [lsort -integer [dict keys $spare_flops]] {
  set flop  [dict get $spare_flops $index]
  set clock [lindex [lsearch -index 0 -inline $spare_groups $index] 1]
  dict set flop_chain $index [join_chain $flop $clock]
}
write_chains $::env(C0_CHAINS)

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) c0_congestion.rpt]
eco_detailed_route
report_route_markers

extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_eco_timing c0_placed
report_clock_figures spares

# ------------------------------------------------------------------------------
# Clock leaves on the routed wires
# ------------------------------------------------------------------------------
# Every pin of a leaf that took a spare flip-flop is read on the extracted
# wires. A leaf past the aim gives its spare flip-flop to the next leaf
# within the radius, and with none the flip-flop leaves the clock tree.
set flop_group [dict create]
dict for {index flop} $spare_flops {
  dict set flop_group [$flop getName] $index
}
set over {}
dict for {index flop} $spare_flops {
  set net [[$flop findITerm CLK] getNet]
  if {[leaf_slew $net] > $leaf_slew_aim} {
    lappend over $index
  }
}
puts "C0: [llength $over] spare flip-flops on leaves over $leaf_slew_aim ps: $over"


# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# B1's cells stay as they are; only buffers may be added, and only on the
# nets of the new cells
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach entry $id_cells {
  lassign $entry bit flop cell high low
  $high setDoNotTouch 1
  $low setDoNotTouch 1
}

if {![timing_met]} {
  run_hook ECO_REPAIR_TCL
  report_route_markers
  report_eco_timing c0_repaired
  report_clock_figures repaired
}

# Scan enable tree, with scan_en free, as B1's repair
remove_fillers
global_route -start_incremental
repair_design_scan -slew_margin $slew_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) c0_congestion.rpt]
eco_detailed_route
report_route_markers
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_eco_timing c0_scan_enable
report_clock_figures scan_enable

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# ------------------------------------------------------------------------------
# Fill and frozen parts
# ------------------------------------------------------------------------------
return_fillers
check_frozen_cells

# ------------------------------------------------------------------------------
# Spare record
# ------------------------------------------------------------------------------
lassign [count_eco_changes] added resized moved removed
set spare_names [dict create]
foreach inst $spare_cells {
  dict set spare_names [$inst getName] 1
}
set id_names [dict create]
foreach entry $id_cells {
  foreach inst [lrange $entry 2 4] {
    dict set id_names [$inst getName] 1
  }
}
set spare_added 0
set id_added    0
foreach name $added {
  if {[dict exists $spare_names $name]} {
    incr spare_added
  } elseif {[dict exists $id_names $name]} {
    incr id_added
  }
}
set other_added [expr {[llength $added] - $spare_added - $id_added}]

set report [open [file join $::env(REPORTS_DIR) c0_spares.rpt] w]
puts $report [format "base %d B1 instances (fillers left out)" $start_count]
puts $report [format "added %d: spares %d, ID cells %d, other %d; resized %d, moved %d, removed %d" \
  [llength $added] $spare_added $id_added $other_added $resized $moved $removed]
puts $report [format "groups %d, flip-flops %d, groups without a flip-flop: %s" \
  [llength $spare_groups] [dict size $spare_flops] [expr {[llength $flopless] ? [join $flopless {, }] : "none"}]]
puts $report [format "farthest standard cell from a group, as planned: %.1f um" $worst_planned]
puts $report ""
puts $report [format "%-6s %-8s %9s %9s %6s %-6s %s" group clock x_um y_um cells chain leaf]
foreach group $spare_groups {
  lassign $group index clock cells
  set members 0
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    set inst [$block findInst [escaped [lindex $cell 0]]]
    if {$inst ne "NULL"} {
      incr members
      lassign [instance_center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  set leaf "-"
  if {[dict exists $spare_flops $index]} {
    set leaf [[[[dict get $spare_flops $index] findITerm CLK] getNet] getName]
  }
  set chain [expr {[dict exists $flop_chain $index] ? [dict get $flop_chain $index] : "-"}]
  puts $report [format "%-6d %-8s %9.1f %9.1f %6d %-6s %s" $index $clock \
    [expr {$sum_x / double($members * $dbu)}] [expr {$sum_y / double($members * $dbu)}] $members $chain $leaf]
}
close $report
puts [format "C0: added %d (spares %d, ID cells %d, other %d), resized %d, moved %d, removed %d" \
  [llength $added] $spare_added $id_added $other_added $resized $moved $removed]
if {$resized + $moved + $removed > 0} {
  error "C0: B1's cells were resized, moved or removed"
}

# ------------------------------------------------------------------------------
# C0 database, netlist and GDS
# ------------------------------------------------------------------------------
write_eco_results

extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_eco_timing c0_after
report_clock_figures final

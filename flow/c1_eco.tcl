# ==============================================================================
# c1_eco.tcl
# C1 metal-only change on routed C0
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

set eco_label  C1
set eco_prefix c1
set eco_base   C0

# ------------------------------------------------------------------------------
# C0 layout with the B0 constraints
# ------------------------------------------------------------------------------
read_libraries
read_db $::env(C1_START)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2    0.15
set_global_routing_layer_adjustment M3    0.10
set_global_routing_layer_adjustment M4-M7 0.05
run_hook PRE_ECO_TCL

set port_inputs  {s_str_* s_len_data* s_len_valid reg_req reg_we reg_addr* reg_wdata* m_code_tready m_len_ready}
set port_outputs {s_str_tready s_len_ready reg_ack reg_rdata* m_code_* m_len_data* m_len_valid}

# ------------------------------------------------------------------------------
# C0 record
# ------------------------------------------------------------------------------
# Every instance, fillers included, with master, place and orientation, and
# every net's wiring, to show afterwards that only wires changed
proc instance_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

proc wire_record {} {
  set record [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set record [$net getName] ""
      continue
    }
    set box [$wire getBBox]
    dict set record [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $record
}

set start_instances [instance_record]
set start_wires     [wire_record]
puts "C1: C0 holds [dict size $start_instances] instances, fillers included"

file delete [file join $::env(REPORTS_DIR) clock_figures.rpt]
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_eco_timing c1_before
report_clock_figures c0

set new_nets  [dict create]
set new_names [dict create]

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# An unused spare has every input on its group's tie cell and no output net
proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
      continue
    }
    if {$net eq "NULL"} {
      continue
    }
    set driver [output_iterm $net]
    if {$driver eq "" || ![string match {*u_group.u_tie} [[$driver getInst] getName]]} {
      return 0
    }
  }
  return 1
}

# Nearest unused spare of a master pattern to a point
proc nearest_spare {pattern x y} {
  set best ""
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match {g_spare*u_group.*} $name] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $::used_spares $name] || ![spare_unused $inst]} {
      continue
    }
    lassign [instance_center $inst] spare_x spare_y
    set far [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $far < $best_far} {
      set best     $inst
      set best_far $far
    }
  }
  if {$best eq ""} {
    error "C1: no unused spare $pattern left"
  }
  dict set ::used_spares [$best getName] 1
  return $best
}

# A spare's inputs come off the tie and take the given nets; its output
# takes a new net
set touched_nets [dict create]
proc touch {net} {
  dict set ::touched_nets [$net getName] $net
}

# Spares and ID tie cells are under dont_touch from C0 on, which holds them
# against repair; an edit lifts it for the cell and sets it again
proc connect_spare {inst connections} {
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    if {$old ne "NULL"} {
      touch $old
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch 1
}

proc points_center {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [instance_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set used_spares [dict create]

# Edited nets take placement estimates until the layout is extracted again
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Counter reads in a core reset
# ------------------------------------------------------------------------------
# Run c1-patch found the register port's needs-core decode as one net,
# driven by the one gate of the register port (no buffer or inverter) whose
# inputs trace back through logic to exactly the 49 flip-flops of addr_seen,
# wdata_seen and we_seen. The gate is found by that cone, since synthesis
# names it anew on every netlist, and every load of its net moves, since
# their number changes too (three on release 1.6, two with the claim spill
# of the length input). A read while the core-running level is low no
# longer needs the core: the decode is ANDed with the NAND of we_seen's and
# the level's complements (QN), from two spares.
set cone_cache [dict create]
proc cone_registers {net} {
  set name [$net getName]
  if {[dict exists $::cone_cache $name]} {
    return [dict get $::cone_cache $name]
  }
  dict set ::cone_cache $name {}
  set driver [output_iterm $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    set registers [list [$inst getName]]
  } else {
    set registers {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lappend registers {*}[cone_registers [$iterm getNet]]
    }
    set registers [lsort -unique $registers]
  }
  dict set ::cone_cache $name $registers
  return $registers
}

set decode_gates {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match {u_reg_port.*} $name] || [regexp {^(BUF|INV|HB)} $master] || [$inst findITerm CLK] ne "NULL"} {
    continue
  }
  set out [$inst findITerm Y]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    continue
  }
  set registers [cone_registers [$out getNet]]
  set kinds [lsort -unique [lmap register $registers {regsub {^u_reg_port\.([a-z_]+).*$} $register {\1}}]]
  if {[llength $registers] == 49 && $kinds eq {addr_seen wdata_seen we_seen}} {
    lappend decode_gates $inst
  }
}
if {[llength $decode_gates] != 1} {
  error "C1: [llength $decode_gates] gates read exactly addr_seen, wdata_seen and we_seen, not one"
}
puts "C1: needs-core decode driven by [[lindex $decode_gates 0] getName]"
set decode        [pin_net [lindex $decode_gates 0] Y]
set read_qn       [pin_net [register u_reg_port.we_seen] QN]
set in_reset_qn   [pin_net [register "u_reg_port.u_sync_status.sync_second\[0\]"] QN]
set decode_loads  {}
foreach iterm [$decode getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend decode_loads $iterm
  }
}
if {[llength $decode_loads] == 0} {
  error "C1: the needs-core decode has no loads"
}
puts "C1: the needs-core decode has [llength $decode_loads] loads"

set aim [points_center [concat $decode_gates [lmap iterm $decode_loads {$iterm getInst}]]]
set gate_nand [nearest_spare NAND2* {*}$aim]
set gate_and  [nearest_spare AND2* {*}$aim]
set running   [new_net core_running_read]
set needs     [new_net needs_core]
set read_tap     [nearest_tap [tree_nets $read_qn] $gate_nand]
set in_reset_tap [nearest_tap [tree_nets $in_reset_qn] $gate_nand]
connect_spare $gate_nand [list A $read_tap B $in_reset_tap Y $running]
connect_spare $gate_and  [list A $decode B $running Y $needs]
touch $decode
foreach iterm $decode_loads {
  $iterm disconnect
  $iterm connect $needs
}
foreach inst [list $gate_nand $gate_and] {
  lassign [instance_center $inst] x y
  puts [format "C1: spare %s at %.1f %.1f um, %.1f um from the aim" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {(abs($x - [lindex $aim 0]) + abs($y - [lindex $aim 1])) / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# ID 0x5CE00102
# ------------------------------------------------------------------------------
# Bits 0 and 1 move between their tie cells, which swap their nets: the
# bit's net and the other cell's open net
proc move_id_bit {bit from_pin to_pin from_name to_name} {
  set from     [find_inst "u_reg_port.g_id\\\[$bit\\\].u_id_bit.$from_name"]
  set to       [find_inst "u_reg_port.g_id\\\[$bit\\\].u_id_bit.$to_name"]
  set net      [[$from findITerm $from_pin] getNet]
  set open_net [[$to findITerm $to_pin] getNet]
  if {$net eq "NULL" || $open_net eq "NULL" || [llength [$open_net getITerms]] != 1} {
    error "C1: ID bit $bit is not on $from_name, or $to_name has no open net"
  }
  $from setDoNotTouch 0
  $to setDoNotTouch 0
  [$from findITerm $from_pin] disconnect
  [$to findITerm $to_pin] disconnect
  [$to findITerm $to_pin] connect $net
  [$from findITerm $from_pin] connect $open_net
  $from setDoNotTouch 1
  $to setDoNotTouch 1
  touch $net
  touch $open_net
}
move_id_bit 0 H L u_high u_low
move_id_bit 1 L H u_low u_high

# ------------------------------------------------------------------------------
# Incremental route of the touched nets
# ------------------------------------------------------------------------------
global_route -start_incremental
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) c1_congestion.rpt]
eco_detailed_route
set markers [report_route_markers]

extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_eco_timing c1_routed
report_clock_figures routed
timing_met

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------
# Every instance keeps C0's master, place and orientation, fillers included
set end_instances [instance_record]
set changed {}
dict for {name record} $start_instances {
  if {![dict exists $end_instances $name] || [dict get $end_instances $name] ne $record} {
    lappend changed $name
  }
}
dict for {name record} $end_instances {
  if {![dict exists $start_instances $name]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "C1: instances differ from C0: [join [lrange $changed 0 9] {, }]"
}

# Nets whose wiring changed
set end_wires [wire_record]
set rerouted  {}
dict for {name record} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $record} {
    lappend rerouted $name
  }
}
set report [open [file join $::env(REPORTS_DIR) c1_change.rpt] w]
puts $report "instances added 0, removed 0, resized 0, moved 0 (checked against C0, fillers included)"
puts $report "spares used: [join [dict keys $used_spares] {, }]"
puts $report "nets touched by the change: [dict size $touched_nets]"
puts $report "nets with changed wiring: [llength $rerouted]"
puts $report "router markers: $markers"
foreach name [lsort $rerouted] {
  puts $report "  $name[expr {[dict exists $touched_nets $name] ? "" : " (neighbour)"}]"
}
close $report
puts "C1: [dict size $used_spares] spares used, [dict size $touched_nets] nets touched, [llength $rerouted] nets rerouted"

# ------------------------------------------------------------------------------
# C1 database, netlist and GDS
# ------------------------------------------------------------------------------
write_eco_results
file copy -force $::env(C1_START_CHAINS) $::env(C1_CHAINS)

report_eco_timing c1_after
report_clock_figures final

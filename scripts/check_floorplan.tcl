# ==============================================================================
# check_floorplan.tcl
# Floorplan, keep-out, pin, layer and scan checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set utilization_target 48.0
set utilization_margin 1.0
set utilization_growth 2.0
set aspect_target      5.0
set aspect_margin      0.01
set lookup_master      fakeram_256x128
set lookup_count       8
set lookup_channel     {12.0 16.0}
set lookup_gap         {4.0 6.0}
set top_signal_layer   M7
set top_supply_layer   M7
set scan_cell_pattern  SDF*
set scan_chain_count   8
set scan_cfg_chain     7
set sync_first_stage   *sync_first*
set core_clock         core_clk
set cfg_clock          cfg_clk

set west_ports {core_clk cfg_clk core_rst_n cfg_rst_n s_str_* s_len_* reg_* scan_en scan_in*}
set east_ports {m_code_* m_len_* scan_out*}

# Tolerance of the macro items that a level's targets add, for the macro
# placer's snapping (0.024 um on A0's lookup macros)
set macro_snap 0.2

# ------------------------------------------------------------------------------
# Level targets
# ------------------------------------------------------------------------------
# A level in another outline names a file (FLOORPLAN_TARGETS) that sets its
# own targets over these. Its macro zones, buffer stack and length store are
# checked only where it defines them.
set targets_file [expr {[info exists ::env(FLOORPLAN_TARGETS)] ? $::env(FLOORPLAN_TARGETS) : ""}]
if {$targets_file ne ""} {
  if {[catch {source $targets_file} message]} {
    puts [format "FAIL  %-22s %s" targets "reading $targets_file failed: $message"]
    puts "check_floorplan: 1 item(s) failed"
    exit 1
  }
  puts "check_floorplan: targets of $targets_file"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "check_floorplan: $::failures item(s) failed"
    exit 1
  }
  puts "check_floorplan: all items passed"
  exit 0
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# STAGE is floorplan (utilization, no chains yet) or place and later (chains).
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : ""}]
set layout [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : ""}]
if {$stage ni {floorplan place cts route final}} {
  result stage 0 "STAGE '$stage' is not one of floorplan, place, cts, route, final"
  finish
}
if {$layout eq "" || ![file readable $layout]} {
  result layout 0 "layout '$layout' cannot be read"
  finish
}

if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $layout
} message]} {
  result layout 0 "reading $layout failed: $message"
  finish
}
puts "check_floorplan: $layout ($stage)"

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect     [expr {$die_width / $die_height}]
result outline [expr {abs($aspect / $aspect_target - 1.0) <= $aspect_margin}] \
  [format "die %.3f x %.3f um, ratio %.4f (target %.1f within %.0f%%)" \
     $die_width $die_height $aspect $aspect_target [expr {100 * $aspect_margin}]]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# Standard cells with scan flops and taps plus macros, over the core (the
# bounding box of the rows), at the floorplan before any repair. The outline
# was fixed at the RTL freeze from the target, and chip integration holds it,
# so a later mend of the RTL may raise the share in that outline by up to
# utilization_growth points (the zero-length run counts took A0 to 49.3%).
set core_left   ""
set core_bottom ""
set core_right  ""
set core_top    ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$core_left eq "" || [$box xMin] < $core_left}  { set core_left   [$box xMin] }
  if {$core_bottom eq "" || [$box yMin] < $core_bottom} { set core_bottom [$box yMin] }
  if {$core_right eq "" || [$box xMax] > $core_right} { set core_right  [$box xMax] }
  if {$core_top eq "" || [$box yMax] > $core_top}    { set core_top    [$box yMax] }
}
if {$core_left eq ""} {
  result rows 0 "the layout has no placement rows"
  finish
}

if {$stage eq "floorplan"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area   [expr {[um [expr {$core_right - $core_left}]] * [um [expr {$core_top - $core_bottom}]]}]
  set utilization [expr {100.0 * $used / $core_area}]
  result utilization [expr {$utilization >= $utilization_target - $utilization_margin
                            && $utilization <= $utilization_target + $utilization_growth}] \
    [format "%.2f%% of %.1f um2 (target %g%%, %g below to %g above)" $utilization $core_area \
       $utilization_target $utilization_margin $utilization_growth]
}

# ------------------------------------------------------------------------------
# Lookup macros
# ------------------------------------------------------------------------------
set lookups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lookup_master} {
    lappend lookups [list [[$inst getBBox] xMin] [$inst getName] $inst]
  }
}
set lookups [lsort -integer -index 0 $lookups]
result lookup_count [expr {[llength $lookups] == $lookup_count}] \
  "[llength $lookups] instances of $lookup_master (expected $lookup_count)"

# Offsets run west to east, so names sorted by offset follow x
set by_x    {}
foreach item $lookups {
  lappend by_x [lindex $item 1]
}
result lookup_order [expr {$by_x eq [lsort -dictionary $by_x]}] "macros west to east in offset order"

set orient_faults {}
set pair_faults   {}
set previous_east ""
foreach {west east} $lookups {
  set west_inst [lindex $west 2]
  set east_inst [lindex $east 2]
  if {$east_inst eq ""} {
    break
  }
  if {[$west_inst getOrient] ne "MY"} {
    lappend orient_faults "[$west_inst getName] [$west_inst getOrient]"
  }
  if {[$east_inst getOrient] ne "R0"} {
    lappend orient_faults "[$east_inst getName] [$east_inst getOrient]"
  }
  set west_box [$west_inst getBBox]
  set east_box [$east_inst getBBox]
  set channel  [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {$channel < [lindex $lookup_channel 0] || $channel > [lindex $lookup_channel 1]} {
    lappend pair_faults [format "channel %.2f um at %s" $channel [$west_inst getName]]
  }
  foreach box [list $west_box $east_box] {
    if {[um [expr {[$box yMin] - $core_bottom}]] > 0.1} {
      lappend pair_faults [format "macro at x %.2f um not flush south" [um [$box xMin]]]
    }
  }
  if {$previous_east ne ""} {
    set gap [um [expr {[$west_box xMin] - [$previous_east xMax]}]]
    if {$gap < [lindex $lookup_gap 0] - 0.1 || $gap > [lindex $lookup_gap 1] + 0.1} {
      lappend pair_faults [format "gap %.2f um before %s" $gap [$west_inst getName]]
    }
  }
  set previous_east $east_box
}
result macro_orientation [expr {[llength $orient_faults] == 0}] \
  [expr {[llength $orient_faults] ? [join $orient_faults ", "] : "west macro of each pair MY, east R0"}]
result lookup_pairs [expr {[llength $pair_faults] == 0}] \
  [expr {[llength $pair_faults] ? [join $pair_faults ", "] : "four pairs flush south, channels and gaps in range"}]

# ------------------------------------------------------------------------------
# Macro zones, buffer stack and length store
# ------------------------------------------------------------------------------
# Macros of one master as {xMin yMin name inst}, west to east and south to
# north within a column
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set box [$inst getBBox]
      lappend found [list [$box xMin] [$box yMin] [$inst getName] $inst]
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $found]]
}

# Zones in um of core x
if {[info exists macro_zones]} {
  set zone_faults {}
  set zone_count  0
  dict for {master range} $macro_zones {
    set macros [macros_of $master]
    if {[llength $macros] == 0} {
      lappend zone_faults "no $master placed"
    }
    foreach item $macros {
      set box  [[lindex $item 3] getBBox]
      set west [um [expr {[$box xMin] - $core_left}]]
      set east [um [expr {[$box xMax] - $core_left}]]
      incr zone_count
      if {$west < [lindex $range 0] - $macro_snap || $east > [lindex $range 1] + $macro_snap} {
        lappend zone_faults [format "%s at core x %.3f to %.3f um, outside %s" [lindex $item 2] $west $east $range]
      }
    }
  }
  result zones [expr {[llength $zone_faults] == 0}] \
    [expr {[llength $zone_faults] ? "[llength $zone_faults] faults, such as [lindex $zone_faults 0]" \
                                  : "$zone_count macros of [dict size $macro_zones] masters inside their zones"}]
}

# Two facing pairs at one x, one flush south and one flush north
set column_east $core_left
if {[info exists buffer_stack_master]} {
  set buffers      [macros_of $buffer_stack_master]
  set stack_faults {}
  if {[llength $buffers] != 4} {
    lappend stack_faults "[llength $buffers] instances of $buffer_stack_master, expected 4"
  } else {
    set west_column [lsort -integer -index 1 [lrange $buffers 0 1]]
    set east_column [lsort -integer -index 1 [lrange $buffers 2 3]]
    foreach column [list $west_column $east_column] orient {MY R0} {
      foreach item $column {
        if {[[lindex $item 3] getOrient] ne $orient} {
          lappend stack_faults "[lindex $item 2] [[lindex $item 3] getOrient], expected $orient"
        }
      }
      if {[um [expr {abs([lindex $column 0 0] - [lindex $column 1 0])}]] > $macro_snap} {
        lappend stack_faults "[lindex $column 0 2] and [lindex $column 1 2] not at one x"
      }
    }
    foreach west $west_column east $east_column edge {south north} {
      set west_box [[lindex $west 3] getBBox]
      set east_box [[lindex $east 3] getBBox]
      set channel  [um [expr {[$east_box xMin] - [$west_box xMax]}]]
      if {abs($channel - $buffer_stack_channel) > $macro_snap} {
        lappend stack_faults [format "%s pair channel %.3f um" $edge $channel]
      }
      if {[um [expr {abs([$west_box yMin] - [$east_box yMin])}]] > $macro_snap} {
        lappend stack_faults "$edge pair not at one y"
      }
      foreach box [list $west_box $east_box] {
        set offset [expr {$edge eq "south" ? [$box yMin] - $core_bottom : $core_top - [$box yMax]}]
        if {[um [expr {abs($offset)}]] > $macro_snap} {
          lappend stack_faults [format "macro at x %.3f um %.3f um off the core's %s edge" [um [$box xMin]] [um $offset] $edge]
        }
      }
      set column_east [expr {max($column_east, [$east_box xMax])}]
    }
  }
  result buffer_stack [expr {[llength $stack_faults] == 0}] \
    [expr {[llength $stack_faults] ? "[llength $stack_faults] faults, such as [lindex $stack_faults 0]" \
                                   : "two pairs of $buffer_stack_master at one x, west MY and east R0, [format %g $buffer_stack_channel] um channels, flush south and north"}]
}

# Flush north, east of the buffer column, near the core's east edge
if {[info exists length_store_master]} {
  set stores       [macros_of $length_store_master]
  set store_faults {}
  if {[llength $stores] != 1} {
    lappend store_faults "[llength $stores] instances of $length_store_master, expected 1"
  } else {
    set box [[lindex $stores 0 3] getBBox]
    if {[um [expr {abs($core_top - [$box yMax])}]] > $macro_snap} {
      lappend store_faults [format "top %.3f um below the core's north edge" [um [expr {$core_top - [$box yMax]}]]]
    }
    if {[$box xMin] < $column_east} {
      lappend store_faults [format "west edge at x %.3f um, west of the buffer column's east edge %.3f um" \
                              [um [$box xMin]] [um $column_east]]
    }
    if {[um [expr {$core_right - [$box xMax]}]] > $length_store_reach} {
      lappend store_faults [format "east edge %.3f um from the core's east edge" [um [expr {$core_right - [$box xMax]}]]]
    }
  }
  result length_store [expr {[llength $store_faults] == 0}] \
    [expr {[llength $store_faults] ? "[llength $store_faults] faults, such as [lindex $store_faults 0]" \
                                   : "$length_store_master flush north, east of the buffer column, within [format %g $length_store_reach] um of the core's east edge"}]
}

# ------------------------------------------------------------------------------
# Keep-outs beside the lookup macros
# ------------------------------------------------------------------------------
set intruders {}
foreach item $lookups {
  set macro [lindex $item 2]
  set box   [$macro getBBox]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax]
        && ([$cell yMin] >= [$box yMax] || [$cell yMax] <= [$box yMin])} {
      lappend intruders [$inst getName]
    }
  }
}
result lookup_keepout [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells north or south of a lookup macro, such as [lindex $intruders 0]" \
                              : "no cell north or south of a lookup macro"}]

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------
proc port_side {name} {
  foreach pattern $::west_ports {
    if {[string match $pattern $name]} {
      return west
    }
  }
  foreach pattern $::east_ports {
    if {[string match $pattern $name]} {
      return east
    }
  }
  return ""
}

set pin_faults {}
set pin_count  0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set side [port_side $name]
  set pins [$bterm getBPins]
  if {$side eq "" || [llength $pins] == 0} {
    lappend pin_faults "$name has no side or no pin"
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    if {($side eq "west" && [$box xMin] != [$die xMin]) || ($side eq "east" && [$box xMax] != [$die xMax])} {
      lappend pin_faults [format "%s not on the %s edge (x %.3f um)" $name $side [um [$box xMin]]]
    }
  }
}
result pin_sides [expr {[llength $pin_faults] == 0}] \
  [expr {[llength $pin_faults] ? "[llength $pin_faults] faults, such as [lindex $pin_faults 0]" \
                               : "$pin_count signal pins on the west and east edges by interface"}]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
set signal_limit [[$tech findLayer $top_signal_layer] getRoutingLevel]
set supply_limit [[$tech findLayer $top_supply_layer] getRoutingLevel]

set layer_faults {}
if {[info exists ::env(MAX_ROUTING_LAYER)]} {
  set flow_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  if {$flow_layer eq "NULL" || [$flow_layer getRoutingLevel] > $signal_limit} {
    lappend layer_faults "the flow routes up to $::env(MAX_ROUTING_LAYER)"
  }
} else {
  lappend layer_faults "the flow's top routing layer is not given"
}

foreach bterm [$block getBTerms] {
  set limit [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend layer_faults "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}

foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend layer_faults "[$net getName] special wire on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set opcode [$decoder next]} {$opcode != $::odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend layer_faults "[$net getName] wire on [$layer getName]"
        break
      }
    }
  }
}
result layers [expr {[llength $layer_faults] == 0}] \
  [expr {[llength $layer_faults] ? "[llength $layer_faults] faults, such as [lindex $layer_faults 0]" \
                                 : "signals and supplies on $top_signal_layer and below, nothing on M8 or M9"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && [$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]}]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 256} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      set net [[input_iterm $cell] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage has its name or samples a register of another
# clock, possibly through buffers or inverters
proc is_first_stage {inst} {
  if {[string match $::sync_first_stage [$inst getName]]} {
    return 1
  }
  set root [clock_port $inst]
  set net  [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set cell [$driver getInst]
    if {[$cell findITerm CLK] ne "NULL" && [$cell findITerm GCLK] eq "NULL"} {
      return [expr {[clock_port $cell] ne $root}]
    }
    if {![is_repeater $cell]} {
      return 0
    }
    set net [[input_iterm $cell] getNet]
  }
  return 0
}

# Next chain element on a net: a scan input, through buffers and inverters,
# or the scan output port
proc next_on_net {net port} {
  set pending [list $net]
  set seen    {}
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set out [output_of $inst]
        if {$out ne ""} {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return ""
}

if {$stage ne "floorplan"} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match $scan_cell_pattern [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] 0
    }
  }

  set chain_faults {}
  set lengths      {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set port     "scan_out\[$chain\]"
    set expected [expr {$chain == $scan_cfg_chain ? $cfg_clock : $core_clock}]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend chain_faults "scan_in\[$chain\] is missing or open"
      lappend lengths 0
      continue
    }
    set net    [$scan_in getNet]
    set length 0
    set ended  0
    set flop   ""
    while {$length <= [dict size $scan_flops]} {
      set next [next_on_net $net $port]
      if {$next eq ""} {
        lappend chain_faults "chain $chain breaks after $length flops"
        break
      }
      if {[lindex $next 0] eq "port"} {
        set ended 1
        break
      }
      set flop [lindex $next 1]
      set name [$flop getName]
      if {![dict exists $scan_flops $name]} {
        lappend chain_faults "chain $chain reaches $name, which is no scan flop"
        break
      }
      if {[dict get $scan_flops $name] != 0} {
        lappend chain_faults "chain $chain meets $name a second time"
        break
      }
      dict set scan_flops $name [expr {$chain + 1}]
      set root [clock_port $flop]
      if {$root ne $expected} {
        lappend chain_faults "chain $chain holds $name on '$root', expected $expected"
      }
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {!$ended && [llength $chain_faults] == 0} {
      lappend chain_faults "chain $chain does not reach $port"
    }
    if {$ended && $flop ne "" && [is_first_stage $flop]} {
      lappend chain_faults "chain $chain ends on the synchronizer stage [$flop getName]"
    }
    lappend lengths $length
  }

  set loose {}
  dict for {name chain} $scan_flops {
    if {$chain == 0} {
      lappend loose $name
    }
  }
  if {[llength $loose] > 0} {
    lappend chain_faults "[llength $loose] scan flops in no chain, such as [lindex $loose 0]"
  }
  result scan_chains [expr {[llength $chain_faults] == 0}] \
    [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, such as [lindex $chain_faults 0]" \
                                   : "$scan_chain_count chains of [join $lengths /] flops, chain $scan_cfg_chain on $cfg_clock, the rest on $core_clock, none ending on a synchronizer"}]
}

finish

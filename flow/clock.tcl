# ==============================================================================
# clock.tcl
# Macro clock taps and clock reports
# ==============================================================================

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Timer name of an instance pin (the database escapes brackets)
proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc late_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc early_arrival {name} {
  return [get_property [get_pins $name] arrival_min_rise]
}

# Nets of a clock tree below a root net, through buffers, not behind gates
proc tree_nets {root} {
  set nets  [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets  [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

# Clock pins of the registers that a macro reads from and writes to
proc macro_register_pins {macro} {
  set cells {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [$mterm getName] eq "clk"} {
      continue
    }
    set pin [get_pins [pin_name $iterm]]
    if {[$mterm getIoType] eq "INPUT"} {
      set found [get_fanin -to $pin -startpoints_only -only_cells]
    } else {
      set found [get_fanout -from $pin -endpoints_only -only_cells]
    }
    foreach cell $found {
      dict set cells [get_full_name $cell] 1
    }
  }
  set pins {}
  foreach cell [dict keys $cells] {
    set clock_pin [get_pins -quiet $cell/CLK]
    if {$cell ne "" && $clock_pin ne ""} {
      lappend pins [get_full_name $clock_pin]
    }
  }
  return $pins
}

proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Early arrival, which is the fast corner's
proc mean_early_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [early_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# ------------------------------------------------------------------------------
# Clock taps
# ------------------------------------------------------------------------------
# A tap is a buffer that drives a group of clock pins, fed from the tree net
# that brings their clock closest to an aim. Candidate nets within reach are
# ranked by a first guess of the arrival; the guess is then corrected by the
# first measured tap and the best few are measured in turn. A group is
# {label pins root aim early_aim}: the pins leave their nets, and root is the
# net at the head of the tree that may feed them. A sixth element names the
# pins whose arrival meets the aim, where these are not the pins fed (a
# macro behind its gate).
proc place_clock_taps {groups cell reach prefix {taps_per_net 0} {sizes {}}} {
  if {![llength $sizes]} {
    set sizes [list $cell]
  }
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set index 0
  foreach group $groups {
    lassign $group label pins root target early_target measured
    if {$measured eq ""} {
      set measured $pins
    }
    set xs [lmap pin $pins {[$pin getBBox] xCenter}]
    set ys [lmap pin $pins {[$pin getBBox] yCenter}]
    set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # Candidates and the point of each nearest to the group; other taps and
    # the nets that the group leaves are no candidates
    set candidates {}
    foreach net [tree_nets $root] {
      set driver [driver_iterm $net]
      if {$driver eq "" || [string match *_clock_tap_* [[$driver getInst] getName]]} {
        continue
      }
      if {$taps_per_net > 0} {
        set taps 0
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal] && [string match *_clock_tap_* [[$iterm getInst] getName]]} {
            incr taps
          }
        }
        if {$taps >= $taps_per_net} {
          continue
        }
      }
      set distance 1e9
      foreach iterm [$net getITerms] {
        if {[lsearch -exact $pins $iterm] >= 0} {
          continue
        }
        set box  [[$iterm getInst] getBBox]
        set away [expr {(abs([$box xCenter] - $center_x) + abs([$box yCenter] - $center_y)) / double($dbu)}]
        if {$away < $distance} {
          set distance $away
          set point    [list [$box xCenter] [$box yCenter]]
        }
      }
      if {$distance <= $reach} {
        lappend candidates [list $net $distance [expr {[late_arrival [pin_name $driver]] + 0.3 * $distance}] $point]
      }
    }
    if {![llength $candidates]} {
      error "no clock net within $reach um of $label"
    }

    set master [[ord::get_db] findMaster $cell]
    # A net named like its driver loses its parasitics in the SPEF reader
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set net    [odb::dbNet_create $block ${prefix}_wire_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation [expr {$center_x - [$master getWidth] / 2}] [expr {$center_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr index

    # A bank's buffer stands among its registers. A lone pin's buffer stands
    # where it meets the tree net, so that the tree carries one more input
    # pin and the buffer drives the way to the pin. First guess, then guesses
    # corrected by the first measurement.
    set best   ""
    set offset ""
    foreach round {1 2} {
      set ranked [lsort -real -index 0 [lmap candidate $candidates {
        list [expr {abs([lindex $candidate 2] + ($offset eq "" ? 0.0 : $offset) - $target)}] {*}$candidate
      }]]
      foreach candidate [lrange $ranked 0 [expr {$round == 1 ? 0 : 15}]] {
        lassign $candidate error tap distance guess point
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap
        if {[llength $pins] == 1} {
          $buffer setLocation [lindex $point 0] [lindex $point 1]
        }
        # Smaller buffers give finer steps of arrival than the tree's levels
        foreach size [expr {$round == 1 ? [list $cell] : $sizes}] {
          $buffer swapMaster [[ord::get_db] findMaster $size]
          estimate_parasitics -placement
          set names   [lmap pin $measured {pin_name $pin}]
          set arrival [mean_late_arrival $names]
          set early   [mean_early_arrival $names]
          if {$offset eq ""} {
            set offset [expr {$arrival - $guess}]
          }
          set miss [expr {max(abs($arrival - $target), abs($early - $early_target))}]
          if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $tap $arrival $distance $point $early $size]
          }
        }
      }
    }
    lassign $best miss tap arrival distance point early size
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    $buffer swapMaster [[ord::get_db] findMaster $size]
    if {[llength $pins] == 1} {
      $buffer setLocation [lindex $point 0] [lindex $point 1]
    }
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "Clock: %s on %s, %.0f um away, at %.1f ps (fast %.1f ps) for an aim of %.1f ps (%.1f ps)%s" \
      $label [$tap getName] $distance $arrival $early $target $early_target \
      [expr {[llength $sizes] > 1 ? " by $size" : ""}]]
  }
  estimate_parasitics -placement
}

# Macros: their clock about lead ahead of the mean arrival at their registers,
# measured while the macros have no clock. At the fast corner the lead shrinks
# with the tree's delay. The lead is one number, or a list of master and lead.
# A macro behind its own gate is fed at the gate's input, and its aim stays
# at its own clock pin.
proc macro_tap_groups {macro_clocks leads} {
  set groups {}
  foreach item $macro_clocks {
    lassign $item macro root gate_pin
    set master [[$macro getMaster] getName]
    if {[llength $leads] == 1} {
      set lead $leads
    } elseif {[dict exists $leads $master]} {
      set lead [dict get $leads $master]
    } else {
      error "no clock lead for macro master $master"
    }
    set registers [macro_register_pins $macro]
    if {![llength $registers]} {
      error "macro [$macro getName] reaches no register"
    }
    set mean  [mean_late_arrival $registers]
    set early [mean_early_arrival $registers]
    set group [list "[$macro getName] ([llength $registers] registers at [format %.1f $mean] ps)" \
      [list [$macro findITerm clk]] $root [expr {$mean - $lead}] [expr {$early * (1.0 - $lead / $mean)}]]
    if {$gate_pin ne ""} {
      lset group 1 [list $gate_pin]
      lappend group [list [$macro findITerm clk]]
    }
    lappend groups $group
  }
  return $groups
}

# Registers behind input ports, and those that drive output ports: their
# clock about lead ahead of the mean of their clock's registers. Ports under
# a false hold path or case analysis are left out, and so are registers
# behind a clock gate, which would lose it.
proc port_tap_groups {ports lead {outputs {}}} {
  set block  [ord::get_db_block]
  set groups {}
  set by_net {}
  set cells  {}
  foreach port $ports {
    lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells]
  }
  foreach port $outputs {
    lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach cell $cells {
    set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name $cell]]]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict set by_net $net $pin 1
  }
  dict for {net pins} $by_net {
    set pins [dict keys $pins]
    # Tree head of the net and the mean of all registers below it
    set root $net
    while {[set driver [driver_iterm $root]] ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set root [[[$driver getInst] findITerm A] getNet]
    }
    set clock [get_full_name [lindex [get_property [get_pins [pin_name [lindex $pins 0]]] clocks] 0]]
    lassign [clock_mean $clock] mean early
    lappend groups [list "[llength $pins] port registers of [$net getName]" $pins $root [expr {$mean - $lead}] [expr {$early * (1.0 - $lead / $mean)}]]
  }
  return $groups
}

# Mean late and early arrival at the registers of a clock, macros and gates
# left out
proc clock_mean {clock} {
  if {![info exists ::clock_means($clock)]} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
      set cell [get_full_name [get_property $pin instance]]
      if {[get_property [get_cells $cell] is_macro] || [get_pins -quiet $cell/GCLK] ne ""} {
        continue
      }
      lappend pins [get_full_name $pin]
    }
    set ::clock_means($clock) [list [mean_late_arrival $pins] [mean_early_arrival $pins]]
  }
  return $::clock_means($clock)
}

# ------------------------------------------------------------------------------
# Scan chains by clock
# ------------------------------------------------------------------------------
# Removes buffers and inverters left driving nothing; a flop whose output
# now feeds nothing keeps it
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set cell  [$driver getInst]
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $input
  }
}

# Chains stitched west to east jump between clock gates and leaves at almost
# every link, and a link whose capture flop is clocked later than its launch
# flop misses hold in shift. Each chain keeps its flops but visits them leaf
# by leaf, leaves west to east and flops west to east within a leaf, so that
# most links share their last clock buffer. Needs the procedures of scan.tcl.
# The placed chains are read from one file and the new order written to
# another, so that the stage reads the same input each time it runs.
proc scan_restitch {block placed_file chain_file} {
  set file   [open $placed_file r]
  set chains {}
  while {[gets $file line] >= 0} {
    lassign $line index position root name
    dict lappend chains $index [list $name $root]
  }
  close $file

  set lines {}
  dict for {index items} $chains {
    set leaves {}
    foreach item $items {
      lassign $item name root
      set inst [$block findInst $name]
      set box  [$inst getBBox]
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst [$box xCenter] $root]
    }
    set ranked {}
    dict for {net flops} $leaves {
      set xs [lmap flop $flops {lindex $flop 1}]
      lappend ranked [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [lsort -integer -index 1 $flops]]
    }
    set order {}
    foreach leaf [lsort -real -index 0 $ranked] {
      lappend order {*}[lindex $leaf 1]
    }

    # A chain must not end on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    set end  $last
    while {$end >= 0 && [is_first_stage [lindex $order $end 0] [lindex $order $end 2]]} {
      incr end -1
    }
    if {$end != $last} {
      set item  [lindex $order $end]
      set order [lreplace $order $end $end]
      lappend order $item
    }

    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set position 0
    foreach item $order {
      set inst [lindex $item 0]
      set scan_input [$inst findITerm SI]
      set old_net    [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $net
      if {$old_net ne "NULL" && $old_net ne $net} {
        remove_dead_buffers $old_net
      }
      set net [chain_net $block [$inst findITerm QN] "scan_chain_${index}_$position"]
      lappend lines "$index $position [lindex $item 2] [$inst getName]"
      incr position
    }

    # The port may stand behind a buffer that repair put in. The buffer is
    # kept only when the port is its sole load, because one that also feeds
    # logic (an output register's port inverter) must stay on its own flop.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net  [$scan_out getNet]
    set driver   [driver_iterm $old_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
      set buffer_input [[$driver getInst] findITerm A]
      set old_net      [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $net
    } else {
      $scan_out disconnect
      $scan_out connect $net
    }
    remove_dead_buffers $old_net
    puts "Scan: chain $index reordered by clock leaf, [llength $order] flops"
  }

  set file [open $chain_file w]
  puts $file [join $lines \n]
  close $file
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Macro clock lead over their registers, clock gates' lead over their own
# registers, and the slowest clock pin edge
proc report_clock_taps {file macro_clocks} {
  set report [open $file a]
  puts $report "=== [clock format [clock seconds] -format %T]"
  foreach item $macro_clocks {
    set macro [lindex $item 0]
    set mean  [mean_late_arrival [macro_register_pins $macro]]
    set clock [late_arrival [pin_name [$macro findITerm clk]]]
    puts $report [format "macro %-48s clock %6.1f registers %6.1f lead %5.1f" [$macro getName] $clock $mean [expr {$mean - $clock}]]
  }

  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set sinks {}
    set queue [list [$output getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
          lappend queue [[$load findITerm Y] getNet]
        } else {
          lappend sinks [pin_name $iterm]
        }
      }
    }
    if {[llength $sinks]} {
      lappend leads [expr {[mean_late_arrival $sinks] - [late_arrival [pin_name [$inst findITerm CLK]]]}]
    }
  }
  if {[llength $leads]} {
    puts $report [format "clock gates %d, lead over their registers mean %.1f ps, largest %.1f ps" \
      [llength $leads] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] [tcl::mathfunc::max {*}$leads]]
  }

  set slowest 0.0
  set where   ""
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $slowest} {
      set slowest $slew
      set where   [get_full_name $pin]
    }
  }
  puts $report [format "slowest clock pin edge %.1f ps at %s" $slowest $where]
  close $report
}

# Hold misses by cause: scan neighbours, macro inputs, input ports and the
# rest. The margin is the required time less the launch clock's arrival: the
# capture clock's lead over the launch clock plus the hold time.
proc report_hold_causes {file} {
  set counts  {}
  set worst   {}
  set margins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set end    [get_full_name [get_property $path endpoint]]
    set start  [get_property $path startpoint]
    set slack  [get_property $path slack]
    set first  [lindex [get_property $path points] 0]
    set margin [expr {[get_property $path required] - [get_property $first arrival]}]
    if {[get_property $start is_port]} {
      set cause "input port"
    } elseif {[string match */SI $end]} {
      set cause "scan neighbour"
    } elseif {[string match *u_macro/* $end]} {
      set cause "macro input"
    } else {
      set cause "register"
    }
    dict incr counts $cause
    dict lappend margins $cause $margin
    if {![dict exists $worst $cause] || $slack < [dict get $worst $cause]} {
      dict set worst $cause $slack
    }
  }
  set report [open $file a]
  puts $report "=== [clock format [clock seconds] -format %T]"
  dict for {cause count} $counts {
    set values [dict get $margins $cause]
    puts $report [format "%-16s %6d ends, worst %7.1f ps, required less launch clock %.1f ps on average" \
      $cause $count [dict get $worst $cause] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  close $report
}

# ------------------------------------------------------------------------------
# Clock-net transition on extracted wires
# ------------------------------------------------------------------------------
# Clock nets with an input pin over the aim (ps), each with its worst
# transition at the slow corner. The nets of the tree's top three levels
# (clknet_0_* to clknet_2_*) may be held trunk_margin ps lower.
proc slow_clock_nets {aim {trunk_margin 0}} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver_iterm $net] eq ""} {
      continue
    }
    set net_aim $aim
    if {[regexp {^clknet_[0-2]_} [$net getName]]} {
      set net_aim [expr {$aim - $trunk_margin}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [pin_name $iterm]]
      if {$pin eq ""} {
        error "clock net pin [pin_name $iterm] not found by the timer"
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $net_aim && (![dict exists $nets $net] || $slew > [dict get $nets $net])} {
        dict set nets $net $slew
      }
    }
  }
  return $nets
}

# Moves the buffer whose input is the slowest load pin of a clock net a fifth
# of the way, at most 10 um, towards the net's driver. The buffer's own net
# grows by as much, and its sinks are slower by a few ps.
proc move_slowest_load {inst net} {
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set slowest -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin  [get_pins [pin_name $iterm]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slowest} {
      set slowest $slew
      set load    [$iterm getInst]
    }
  }
  # A build may move a register sink as well (CLOCK_MOVE_SINKS=1), where a
  # gate that the tree builder already sized to its largest drives its
  # registers directly; cells that the floorplan fixed stay
  set movable [string match BUF* [[$load getMaster] getName]]
  if {!$movable && [info exists ::env(CLOCK_MOVE_SINKS)] && $::env(CLOCK_MOVE_SINKS) eq "1"} {
    set movable [expr {[$load findITerm CLK] ne "NULL" && ![[$load getMaster] isBlock]
                       && [$load getPlacementStatus] ni {FIRM FIXED LOCKED}}]
  }
  if {!$movable} {
    puts [format "Clock: %s at %.1f ps at %s, which is no buffer and stays" [$net getName] $slowest [$load getName]]
    return 0
  }
  lassign [$load getLocation] x y
  lassign [$inst getLocation] to_x to_y
  set dx    [expr {$to_x - $x}]
  set dy    [expr {$to_y - $y}]
  set scale [expr {min(0.2, 10.0 * $dbu / max(1.0, hypot($dx, $dy)))}]
  set kept  [$load isDoNotTouch]
  $load setDoNotTouch 0
  $load setLocation [expr {round($x + $scale * $dx)}] [expr {round($y + $scale * $dy)}]
  $load setDoNotTouch $kept
  puts [format "Clock: %s at %.1f ps, load %s moved %.1f um towards driver %s" [$net getName] $slowest \
    [$load getName] [expr {$scale * hypot($dx, $dy) / $dbu}] [$inst getName]]
  return 1
}

# A gate that the tree builder left with leaf buffers on both sides of a wide
# bank (the jump chain's E6 gate, 80 um across), or a tap that drives the way
# from its tree net to a macro's clock pin, drives more wire than its largest
# size can, and moving either end only lengthens another wire. The wire from
# such a driver to its slowest load, a buffer or a macro pin more than reach
# um away, is split by a repeater, which adds some 15 ps to the arrival
# behind it. The repeater stands half-way from a tap, and at 35% of the way
# from a gate: on A0's layout of the claim-spill netlist, the E6 gate drove
# its repeater half-way across 85 um at 56.7 ps, and sign-off read 61.0 ps
# there after the moves of the slew repair. The load is picked on the extracted wires before the round
# changes any net, and the repeater is added on placement estimates, since
# the timer refuses a net whose extracted parasitics lack a pin.
# A macro's pin stands far from the macro's origin
proc load_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc repeater_load {inst net reach} {
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set slowest -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin  [get_pins [pin_name $iterm]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slowest} {
      set slowest $slew
      set load    $iterm
    }
  }
  if {$slowest < 0 || [string match clock_repeater_* [[$load getInst] getName]]} {
    return ""
  }
  set gate_to_buffer [expr {[string match ICG* [[$inst getMaster] getName]]
                            && [string match BUF* [[[$load getInst] getMaster] getName]]}]
  if {!$gate_to_buffer && ![[[$load getInst] getMaster] isBlock]} {
    return ""
  }
  lassign [$inst getLocation] from_x from_y
  lassign [load_point $load] to_x to_y
  if {hypot($to_x - $from_x, $to_y - $from_y) / $dbu <= $reach} {
    return ""
  }
  return $load
}

proc insert_clock_repeater {inst net load cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set index 0
  while {[$block findInst clock_repeater_$index] ne "NULL"} {
    incr index
  }
  lassign [$inst getLocation] from_x from_y
  lassign [load_point $load] to_x to_y
  set master   [[ord::get_db] findMaster $cell]
  set repeater [odb::dbInst_create $block $master clock_repeater_$index]
  set wire     [odb::dbNet_create $block clock_repeater_wire_$index]
  $wire setSigType CLOCK
  set kept [[$load getInst] isDoNotTouch]
  [$load getInst] setDoNotTouch 0
  $load disconnect
  $load connect $wire
  [$load getInst] setDoNotTouch $kept
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $wire
  # A gate drives less than the repeater, so it gets the shorter part
  set part 0.5
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set part 0.35
  }
  $repeater setLocation [expr {round($from_x + $part * ($to_x - $from_x))}] [expr {round($from_y + $part * ($to_y - $from_y))}]
  $repeater setPlacementStatus PLACED
  $repeater setDoNotTouch 1
  puts [format "Clock: %s, repeater %s at %.2f of the way to %s, %.0f um away" [$net getName] [$repeater getName] \
    $part [[$load getInst] getName] [expr {hypot($to_x - $from_x, $to_y - $from_y) / $dbu}]]
}

# A tree buffer at its largest size whose loads lie on both sides of it, far
# apart, hands the side of its slowest load to a second buffer on its own
# input net, placed among those loads. On the 5600 grade's layout of the
# claim-spill netlist a BUFx24 drove loads 80 um apart at 70.6 ps, and moving
# its slowest load 9.4 um towards it, five times, left it there. Loads within
# 10 um of the driver in x stay.
set ::clock_split [expr {[info exists ::env(CLOCK_SPLIT)] && $::env(CLOCK_SPLIT) eq "1"}]

proc split_loads {inst net} {
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set slowest -1
  set loads   {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend loads $iterm
    set pin  [get_pins [pin_name $iterm]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $slowest} {
      set slowest $slew
      set far     $iterm
    }
  }
  if {$slowest < 0 || ![string match BUF* [[$inst getMaster] getName]]} {
    return {}
  }
  lassign [$inst getLocation] from_x from_y
  set side [expr {[lindex [load_point $far] 0] > $from_x ? 1 : -1}]
  set moved {}
  foreach iterm $loads {
    if {$side * ([lindex [load_point $iterm] 0] - $from_x) > 10.0 * $dbu} {
      lappend moved $iterm
    }
  }
  if {[llength $moved] == [llength $loads]} {
    return {}
  }
  return $moved
}

proc split_clock_driver {inst net cell} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set loads [split_loads $inst $net]
  set index 0
  while {[$block findInst clock_split_$index] ne "NULL"} {
    incr index
  }
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master clock_split_$index]
  set wire   [odb::dbNet_create $block clock_split_wire_$index]
  $wire setSigType CLOCK
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [load_point $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set kept [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $wire
    [$iterm getInst] setDoNotTouch $kept
  }
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $wire
  $buffer setLocation [expr {round($sum_x / [llength $loads])}] [expr {round($sum_y / [llength $loads])}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts [format "Clock: %s, %d of its loads moved to %s" [$net getName] [llength $loads] [$buffer getName]]
}

# A0's tree is built and its taps are placed on placement estimates, which
# read the transitions of long clock wires some 20 ps lower than the
# extracted routes do; the 5600 grade's tree is built on estimates from the
# extraction rules, and this repair is then a guard only. Where an input pin of a clock net is over the aim on
# extracted wires, the net's driver takes the next size in sizes; the layout
# is legalised, the nets whose pins moved are routed again, and the wires are
# extracted anew before the next round. A clock gate copy (ICGx1 to ICGx4)
# steps up one drive in its own threshold voltage, since the tree builder
# leaves some copies at x2 on a wide bank. Where the driver has no larger size,
# once per driver a repeater splits a wire of more than 30 um from a gate to
# a buffer or from any driver to a macro pin at its slowest load, and after
# that the buffer at the slowest load pin moves towards the driver.
# Wires of twice the width and spacing were tried on the jump chain's gate net
# (85 ps once routed again). Moving that gate to the middle of its two leaf
# buffers left it at 76.6 ps, and moving the derivative's tap 42.6 um towards
# its macro took the tree net behind it from 56.6 to 75.3 ps. The caller
# extracts first.
# route_script routes in detail and extract_script extracts, both at global
# level. Returns the number of drivers sized or moved; where it is not 0, the last
# step was a route.
proc repair_clock_slew {aim sizes rounds route_script extract_script} {
  set db    [ord::get_db]
  set sized 0
  set moved [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
      uplevel #0 $extract_script
    }
    set slow [slow_clock_nets $aim $::clock_trunk_margin]
    puts [format "Clock: round %d, %d clock nets over %.0f ps" $round [dict size $slow] $aim]
    set changes {}
    dict for {net slew} $slow {
      set inst [[driver_iterm $net] getInst]
      set name [[$inst getMaster] getName]
      set at   [lsearch -exact $sizes $name]
      if {[regexp {^ICGx([1-4])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
        lappend changes [list $inst "ICGx[expr {$drive + 1}]_$suffix" $net $slew $name]
        continue
      }
      if {$at < 0 || $at == [llength $sizes] - 1} {
        set plan ""
        if {![dict exists $moved [$inst getName]]} {
          set load [repeater_load $inst $net 30.0]
          if {$load ne ""} {
            set plan [list repeater $load]
          } elseif {$::clock_split && $at >= 0 && [llength [split_loads $inst $net]] > 0} {
            set plan [list split]
          }
        }
        lappend changes [list $inst "" $net $slew $name $plan]
        continue
      }
      lappend changes [list $inst [lindex $sizes [expr {$at + 1}]] $net $slew $name]
    }
    if {![llength $changes]} {
      break
    }
    global_route -start_incremental
    set net_changes {}
    foreach change $changes {
      lassign $change inst next net slew name plan
      if {$next eq ""} {
        if {$plan ne ""} {
          dict set moved [$inst getName] 1
          lappend net_changes $change
          continue
        }
        if {![move_slowest_load $inst $net]} {
          set changes [lsearch -all -inline -not -exact $changes $change]
        }
        continue
      }
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $next]
      $inst setDoNotTouch $kept
      puts [format "Clock: %s at %.1f ps, driver %s from %s to %s" [$net getName] $slew [$inst getName] $name $next]
    }
    if {[llength $net_changes]} {
      estimate_parasitics -placement
    }
    foreach change $net_changes {
      lassign $change inst next net slew name plan
      if {[lindex $plan 0] eq "split"} {
        split_clock_driver $inst $net BUFx12f_ASAP7_75t_L
      } else {
        insert_clock_repeater $inst $net [lindex $plan 1] BUFx12f_ASAP7_75t_L
      }
    }
    if {[llength $net_changes]} {
      estimate_parasitics -placement
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    uplevel #0 $route_script
    incr sized [llength $changes]
  }
  return $sized
}

# Clock nets still over the aim, on the wires extracted last
proc report_clock_slew {aim} {
  set slow [slow_clock_nets $aim $::clock_trunk_margin]
  dict for {net slew} $slow {
    puts [format "Clock: %s at %.1f ps" [$net getName] $slew]
  }
  puts [format "Clock: %d clock nets over %.0f ps" [dict size $slow] $aim]
}

# ------------------------------------------------------------------------------
# Port-register skew on routed wires
# ------------------------------------------------------------------------------
# Clock pins of the registers that take an input port or drive an output
# port, by clock, as the project's clock check counts them
proc port_register_pins {inputs outputs} {
  set pins {}
  foreach pin [get_fanout -from [get_ports $inputs] -flat -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
      lappend pins $clock_pin
    }
  }
  foreach pin [get_fanin -to [get_ports $outputs] -flat -startpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  set by_clock [dict create]
  foreach pin $pins {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    dict set by_clock [get_full_name $clocks] [get_full_name $pin] 1
  }
  return $by_clock
}

# A port tap whose registers come out more than aim ahead of the mean of
# their clock's port registers, less the lead, is fed from a later tree net
# within reach. The tree nets' arrivals are read on the wires extracted last,
# and the tap keeps its place among its registers. Taps are only moved later,
# so that the hold repair made on global routes still holds. With
# taps_per_net, a net takes no more port taps than that, since on D0's mended
# layout five taps moved onto one leaf net and their registers then came out
# 45 ps late.
#
# Two options serve the 5600 grade, whose limit is 35.7 ps. With late_limit,
# a move that would leave the tap more than that after its aim is not made,
# since a late tap is never moved back: on the claim-spill netlist the s_len
# tap went from 16.5 ps early to 23.6 ps late, 46.3 ps at sign-off. With
# delay_cell, a tap that no tree net within reach serves gets one buffer of
# that cell in front of its input in each round, some 15 ps: the m_len_ready
# tap stayed 47.7 ps early (run mends-4).
proc repair_port_skew {inputs outputs lead aim reach rounds route_script extract_script {taps_per_net 0}
                       {late_limit ""} {delay_cell ""}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set moved 0
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
      uplevel #0 $extract_script
    }
    set by_clock [port_register_pins $inputs $outputs]
    set means [dict create]
    dict for {clock pins} $by_clock {
      dict set means $clock [mean_late_arrival [dict keys $pins]]
    }

    set changes {}
    set delays  {}
    foreach inst [$block getInsts] {
      if {![string match port_clock_tap_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set loads  {}
      set clock  ""
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set name [pin_name $iterm]
        dict for {pin_clock pins} $by_clock {
          if {[dict exists $pins $name]} {
            lappend loads $name
            set clock $pin_clock
          }
        }
      }
      if {![llength $loads]} {
        continue
      }
      set target [expr {[dict get $means $clock] - $lead}]
      set offset [expr {[mean_late_arrival $loads] - $target}]
      if {$offset >= -$aim} {
        continue
      }

      # Later tree nets within reach, each by the arrival at its driver's output
      set input   [[$inst findITerm A] getNet]
      set here    [late_arrival [pin_name [$inst findITerm A]]]
      set box     [$inst getBBox]
      set best    ""
      set root    $input
      while {[set driver [driver_iterm $root]] ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set root [[[$driver getInst] findITerm A] getNet]
      }
      foreach net [tree_nets $root] {
        set driver [driver_iterm $net]
        if {$driver eq "" || $net eq $input || [string match *_clock_tap_* [[$driver getInst] getName]]
            || [string match port_clock_delay_* [[$driver getInst] getName]]} {
          continue
        }
        if {$taps_per_net > 0} {
          set taps [llength [lsearch -all -index 2 -exact $changes $net]]
          foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [string match port_clock_tap_* [[$iterm getInst] getName]]} {
              incr taps
            }
          }
          if {$taps >= $taps_per_net} {
            continue
          }
        }
        set distance 1e9
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set other [[$iterm getInst] getBBox]
          set distance [expr {min($distance, (abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])) / double($dbu))}]
        }
        if {$distance > $reach} {
          continue
        }
        # The wire to the new net adds about 0.3 ps per um
        set shift [expr {[late_arrival [pin_name $driver]] + 0.3 * $distance - $here}]
        set miss  [expr {abs($offset + $shift)}]
        if {$late_limit ne "" && $offset + $shift > $late_limit} {
          continue
        }
        if {$shift > 0 && ($best eq "" || $miss < [lindex $best 0])} {
          set best [list $miss $net $shift $distance]
        }
      }
      if {$best eq "" || [lindex $best 0] >= abs($offset)} {
        puts [format "Clock: %s at %.1f ps from its aim, no later tree net within %.0f um" [$inst getName] $offset $reach]
        if {$delay_cell ne ""} {
          lappend delays [list $inst $offset]
        }
        continue
      }
      lappend changes [list $inst {*}$best $offset]
    }
    puts [format "Clock: port skew round %d, %d port taps more than %.0f ps early" $round [llength $changes] $aim]
    if {![llength $changes] && ![llength $delays]} {
      break
    }

    # The extracted wires of a net would lack the new pin, so the nets are
    # estimated until the next extraction
    estimate_parasitics -placement
    global_route -start_incremental
    foreach delay $delays {
      lassign $delay inst offset
      set index 0
      while {[$block findInst port_clock_delay_$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] port_clock_delay_$index]
      set wire   [odb::dbNet_create $block port_clock_delay_wire_$index]
      $wire setSigType CLOCK
      set input [[$inst findITerm A] getNet]
      set kept  [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $wire
      $inst setDoNotTouch $kept
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $wire
      lassign [$inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      puts [format "Clock: %s at %.1f ps from its aim, delayed by %s" [$inst getName] $offset [$buffer getName]]
    }
    if {[llength $delays]} {
      detailed_placement
      check_placement -verbose
    }
    foreach change $changes {
      lassign $change inst miss net shift distance offset
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $net
      $inst setDoNotTouch $kept
      puts [format "Clock: %s at %.1f ps from its aim, fed from %s %.0f um away, about %.1f ps later" \
        [$inst getName] $offset [$net getName] $distance $shift]
    }
    global_route -end_incremental
    uplevel #0 $route_script
    incr moved [expr {[llength $changes] + [llength $delays]}]
  }
  return $moved
}

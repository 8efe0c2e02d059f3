# ==============================================================================
# eco_lib.tcl
# Procedures shared by the ECO stages
# ==============================================================================

# The stage that sources this file sets block, dbu, eco_label (its name in
# messages), eco_prefix (of new nets), eco_base (the start layout's name) and
# the dictionaries new_nets, new_names, leaves, leaf_load and leaf_slews.

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------
proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc instance_center {inst} {
  lassign [instance_box $inst] x_min y_min x_max y_max
  return [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "$::eco_label: no instance $name in $::eco_base"
  }
  return $inst
}

# A register of the start layout by its RTL name, whatever the synthesis suffix
proc register {name} {
  set matches {}
  set pattern "[string map {[ \\[ ] \\]} $name]\$*"
  foreach inst [$::block getInsts] {
    set plain [string map {\\[ [ \\] ]} [$inst getName]]
    if {[string match $pattern $plain] && [$inst findITerm CLK] ne "NULL"} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "$::eco_label: register $name matches [llength $matches] instances"
  }
  return [lindex $matches 0]
}

proc centroid {pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\[ [ \\] ]} [$inst getName]]]} {
      lassign [instance_center $inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    error "$::eco_label: no instance matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
proc report_eco_timing {name} {
  set report [file join $::env(REPORTS_DIR) $name.rpt]
  file delete $report
  tee -file $report -append {report_worst_slack -max -digits 1}
  tee -file $report -append {report_worst_slack -min -digits 1}
  tee -file $report -append {report_tns -digits 1}
  tee -file $report -append {report_check_types -max_slew -violators}
  tee -file $report -append -quiet {report_checks -path_delay max -format full_clock_expanded -digits 1}
  tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -digits 1}
  tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 5 -digits 1}
}

# Port registers by clock: each one's clock arrival against the mean of its
# clock's set, and the worst clock-pin slew
proc report_clock_figures {name} {
  set port_clock_pins {}
  foreach pin [get_fanout -from [get_ports $::port_inputs] -flat -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    lappend port_clock_pins {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"]
  }
  foreach pin [get_fanin -to [get_ports $::port_outputs] -flat -startpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin is_clock]} {
      lappend port_clock_pins $pin
    }
  }
  set lines {}
  foreach clock_name {core_clk cfg_clk} {
    set arrivals [dict create]
    foreach pin $port_clock_pins {
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set pin_clocks [get_property $pin clocks]
      if {[llength $pin_clocks] != 1 || [get_full_name $pin_clocks] ne $clock_name} {
        continue
      }
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    set values [dict values $arrivals]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread 0.0
    foreach value $values {
      set spread [expr {max($spread, abs($value - $mean))}]
    }
    lappend lines [format "%s: %d port registers, mean arrival %.1f ps, spread %.1f ps" \
      $clock_name [llength $values] $mean $spread]
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst     $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend lines [format "worst clock-pin slew %.1f ps at %s" $worst $worst_pin]
  set report [open [file join $::env(REPORTS_DIR) clock_figures.rpt] a]
  foreach line $lines {
    puts $report "$name $line"
    puts "$::eco_label: $name $line"
  }
  close $report
}

proc report_route_markers {} {
  set count 0
  set file  [open [file join $::env(REPORTS_DIR) eco_route_drc.rpt]]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  puts "$::eco_label: $count markers left by detailed routing, listed in eco_route_drc.rpt"
  return $count
}

proc timing_met {} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  puts [format "$::eco_label: setup %.1f ps, hold %.1f ps, %d transition violations" [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews]
  return [expr {$setup >= 0 && $hold >= 0 && $slews == 0}]
}

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------
proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$::eco_label: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${::eco_prefix}_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Brackets in new names are escaped as in the start layout, so that
# written netlists keep them inside the name
proc escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block [escaped "${::eco_prefix}_net_$name"]]
  }
  return [dict get $::new_nets $name]
}

proc add_cell {name master_name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "$::eco_label: no master $master_name"
  }
  set name [escaped $name]
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "$::eco_label: instance $name cannot be made"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$::eco_label: $master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::new_insts $inst
  dict set ::new_names $name 1
  return $inst
}

proc tree_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match {BUF*} [[$inst getMaster] getName]] || [dict exists $::new_names [$inst getName]]} {
        continue
      }
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
        lappend queue [$out getNet]
      }
    }
  }
  return $nets
}

# Nets of the scan enable's tree that carry it true: the tree's buffers and
# the inverter pairs that the repairs built, less the nets kept from changes
# (the port's own net)
proc enable_tree_nets {root} {
  set nets  {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {!$inverted && ![$net isDoNotTouch]} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::new_names [$inst getName]]} {
        continue
      }
      if {[string match {BUF*} $master]} {
        set flip 0
      } elseif {[string match {INV*} $master]} {
        set flip 1
      } else {
        continue
      }
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $nets
}

proc nearest_tap {nets inst} {
  lassign [instance_center $inst] x y
  set best     ""
  set best_far 0
  foreach net $nets {
    set driver [output_iterm $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        continue
      }
      set box [[lindex $bterms 0] getBBox]
      set at  [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set at [instance_center [$driver getInst]]
    }
    set far [expr {abs([lindex $at 0] - $x) + abs([lindex $at 1] - $y)}]
    if {$best eq "" || $far < $best_far} {
      set best     $net
      set best_far $far
    }
  }
  return $best
}

# A net's loads in the start layout move to a new net, except the pins that
# the test logic keeps on the old one; new cells stay on it
proc move_loads {net new_net {keep_pins {}}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [dict exists $::new_names [[$iterm getInst] getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in $keep_pins} {
      continue
    }
    $iterm disconnect
    $iterm connect $new_net
  }
  foreach bterm [$net getBTerms] {
    error "$::eco_label: net [$net getName] drives port [$bterm getName]"
  }
}

# A gate whose outputs drive nothing; those that the start layout left so stay
proc dead_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[$cell findITerm GCLK] ne "NULL"} {
      return [list gate [string map {\\[ [ \\] ]} [$cell getName]]]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 1} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Leaf of a flip-flop's clock, by the slews known, leaving out some nets
proc choose_leaf {inst clock {skip {}}} {
  lassign [instance_center $inst] x y
  set candidates {}
  foreach net [dict get $::leaves $clock] {
    if {[$net getName] in $skip} {
      continue
    }
    set far ""
    foreach iterm [$net getITerms] {
      lassign [instance_center [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$far eq "" || $distance < $far} {
        set far $distance
      }
    }
    lappend candidates [list $net $far]
  }
  set near {}
  foreach candidate [lsort -integer -index 1 $candidates] {
    set name [[lindex $candidate 0] getName]
    if {[dict exists $::leaf_load $name] && [dict get $::leaf_load $name] >= $::leaf_new_limit} {
      continue
    }
    if {[llength $near] < 3 || [lindex $candidate 1] <= $::tap_radius * $::dbu} {
      lappend near $candidate
    }
  }
  set best ""
  foreach candidate $near {
    lassign $candidate net far
    set name [$net getName]
    if {![dict exists $::leaf_slews $name]} {
      dict set ::leaf_slews $name [leaf_slew $net]
    }
    set added [expr {[dict exists $::leaf_load $name] ? [dict get $::leaf_load $name] : 0}]
    set score [expr {[dict get $::leaf_slews $name] + 3.0 * $added + 0.5 * $far / $::dbu}]
    if {$best eq "" || $score < $best_score} {
      set best       $net
      set best_score $score
      set best_far   $far
    }
  }
  if {$best eq ""} {
    error "$::eco_label: every clock leaf of $clock is full"
  }
  return [list $best $best_far]
}

# Nearest pin of a net to an instance
proc nearest_pin {net inst} {
  lassign [instance_center $inst] x y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [instance_center [$iterm getInst]] pin_x pin_y
    set far [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $far < $best_far} {
      set best     [list $pin_x $pin_y]
      set best_far $far
    }
  }
  return $best
}

proc hang_flop {inst net} {
  set old [[$inst findITerm CLK] getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    $old setDoNotTouch 1
    dict incr ::leaf_load [$old getName] -1
  }
  $net setDoNotTouch 0
  [$inst findITerm CLK] connect $net
  $net setDoNotTouch 1
  dict incr ::leaf_load [$net getName]
}

# ------------------------------------------------------------------------------
# Start layout
# ------------------------------------------------------------------------------
# Macros, cells and fillers of the start layout, kept to judge the result
proc record_start_layout {} {
  set ::macro_places [dict create]
  set ::start_cells  [dict create]
  set ::fillers      {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set ::macro_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    if {[$master getType] eq "CORE_SPACER"} {
      lappend ::fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
      continue
    }
    dict set ::start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  set ::start_count [dict size $::start_cells]
  puts [format "$::eco_label: $::eco_base holds %d instances besides %d fillers, %d macros" \
    $::start_count [llength $::fillers] [dict size $::macro_places]]
}

# Clock cells keep cell and place, and their nets are not repaired
proc hold_clock_cells {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set_dont_touch [get_nets -quiet [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      $inst setPlacementStatus FIRM
      set_dont_touch [get_cells [$inst getName]]
      incr count
    }
  }
  puts "$::eco_label: $count clock tree cells held"
}

# Leaf nets of each clock root, the port's tree or a clock gate's
proc collect_clock_leaves {} {
  set ::leaves [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      continue
    }
    dict lappend ::leaves [clock_root $net] $net
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
proc read_chains {path} {
  set ::chains      [dict create]
  set ::chain_clock [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[llength $line] != 4} {
      continue
    }
    lassign $line index position root name
    dict lappend ::chains $index $name
    dict set ::chain_clock $index $root
  }
  close $file
}

proc chain_x {name} {
  return [lindex [instance_center [find_inst $name]] 0]
}

# A new flip-flop joins the chain of its clock root that passes nearest,
# before the first member east of it and never after the last member
proc join_chain {inst root} {
  lassign [instance_center $inst] x y
  set best ""
  dict for {index members} $::chains {
    if {[dict get $::chain_clock $index] ne $root} {
      continue
    }
    foreach member $members {
      lassign [instance_center [find_inst $member]] member_x member_y
      set far [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $far < $best_far} {
        set best     $index
        set best_far $far
      }
    }
  }
  if {$best eq ""} {
    error "$::eco_label: no scan chain on $root for [$inst getName]"
  }
  set members [dict get $::chains $best]
  set slot [expr {[llength $members] - 1}]
  for {set position 0} {$position < [llength $members] - 1} {incr position} {
    if {[chain_x [lindex $members $position]] > $x} {
      set slot $position
      break
    }
  }
  set next    [find_inst [lindex $members $slot]]
  set in_net  [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $in_net
  [$next findITerm SI] connect [pin_net $inst QN]
  dict set ::chains $best [linsert $members $slot [$inst getName]]
  return $best
}

proc write_chains {path} {
  set file [open $path w]
  dict for {index members} $::chains {
    set position 0
    foreach member $members {
      puts $file "$index $position [dict get $::chain_clock $index] $member"
      incr position
    }
    puts "$::eco_label: chain $index holds [llength $members] flops"
  }
  close $file
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
proc eco_detailed_route {} {
  detailed_route \
    -output_drc           [file join $::env(REPORTS_DIR) eco_route_drc.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -verbose              1 \
    {*}[tool_options detailed_route]
}

# ------------------------------------------------------------------------------
# Fill, frozen parts and results
# ------------------------------------------------------------------------------
# Fillers of the start layout return under their own names wherever no new,
# sized or moved cell now stands, and new fillers close the gaps that are left
proc return_fillers {} {
  set taken [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq $now} {
      continue
    }
    lassign [instance_box $inst] x_min y_min x_max y_max
    dict lappend taken $y_min [list $x_min $x_max]
  }

  set returned 0
  foreach filler $::fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_max  [expr {$x + [$master getWidth]}]
    set free_site 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
          set free_site 0
          break
        }
      }
    }
    if {$free_site} {
      set inst [odb::dbInst_create $::block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr returned
    }
  }
  filler_placement [lmap cell $::env(FILL_CELLS) {regsub {_[A-Z]+$} $cell {_*}}]
  global_connect
  check_placement -verbose
  puts [format "$::eco_label: %d of %d $::eco_base fillers returned" $returned [llength $::fillers]]
  return $returned
}

# Macros and clock cells keep the start layout's masters, places and
# orientations
proc check_frozen_cells {} {
  set moved_frozen {}
  dict for {name place} $::macro_places {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
      lappend moved_frozen $name
    }
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [output_iterm $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {![dict exists $::start_cells $name] || [dict get $::start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend moved_frozen $name
    }
  }
  if {[llength $moved_frozen] > 0} {
    error "macros or clock cells differ from $::eco_base: [join $moved_frozen {, }]"
  }
}

# Cells added, resized, moved and removed against the start, fillers left out
proc count_eco_changes {} {
  set added   {}
  set resized 0
  set moved   0
  set kept    [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} {
      lappend added $name
      continue
    }
    dict set kept $name 1
    lassign [dict get $::start_cells $name] start_master start_x start_y
    if {[$master getName] ne $start_master} {
      incr resized
    } elseif {[list {*}[$inst getLocation]] ne [list $start_x $start_y]} {
      incr moved
    }
  }
  set removed [expr {$::start_count - [dict size $kept]}]
  return [list $added $resized $moved $removed]
}

proc write_eco_results {} {
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_db      [file join $::env(RESULTS_DIR) final.odb]
  write_def     $::env(FINAL_DEF)
  write_verilog -remove_cells $physical_cells [file join $::env(RESULTS_DIR) final.v]

  file delete $::env(FINAL_GDS)
  run_hook WRITE_GDS_TCL
  if {![file exists $::env(FINAL_GDS)]} {
    error "no GDS at $::env(FINAL_GDS)"
  }
}

# ==============================================================================
# clock_estimate.tcl
# laypnr clock-net estimates against extracted wires
# ==============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir common.tcl]
source [file join $flow_dir clock.tcl]

# ------------------------------------------------------------------------------
# Mode and files
# ------------------------------------------------------------------------------
# CLOCK_ESTIMATE_MODE=extracted writes the figures of the routed stage to
# CLOCK_ESTIMATE_TABLE; estimated reads them back and compares the clock tree
# stage with them under each estimate setting below.
foreach name {CLOCK_ESTIMATE_MODE CLOCK_ESTIMATE_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode  $::env(CLOCK_ESTIMATE_MODE)
set table $::env(CLOCK_ESTIMATE_TABLE)
if {$mode ni {extracted estimated}} {
  error "CLOCK_ESTIMATE_MODE is $mode, not extracted or estimated"
}

# Half perimeter (um) above which a net counts as long
set long_net 40.0

# Setting label and the commands that follow the platform's wire values
set settings {
  default      {}
  M3           {set_wire_rc -clock -layer M3}
  M4           {set_wire_rc -clock -layer M4}
  M5           {set_wire_rc -clock -layer M5}
  M6           {set_wire_rc -clock -layer M6}
  M7           {set_wire_rc -clock -layer M7}
  tenth_rc     {set_wire_rc -clock -resistance 0.00514 -capacitance 0.0145}
  centers      {set_global_route_estimate centers}
  centers_M3   {set_global_route_estimate centers; set_wire_rc -clock -layer M3}
  centers_M5   {set_global_route_estimate centers; set_wire_rc -clock -layer M5}
  centers_M7   {set_global_route_estimate centers; set_wire_rc -clock -layer M7}
  rules        {set_extraction_rules_file $::env(RCX_RULES)}
  rules_M5     {set_extraction_rules_file $::env(RCX_RULES); set_wire_rc -clock -layer M5}
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# Both stages are read with the clock tree stage's aim, tables alone
set ::clock_tree_built 1
load_stage [expr {$mode eq "extracted" ? "5_route" : "3_cts"}]
set_propagated_clock [all_clocks]
set_signoff_aim -coupling 1 -share 1
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Figures of each clock net
# ------------------------------------------------------------------------------
# Half perimeter, driver cell and place, load count, worst load transition
# at the slow corner and mean late arrival at the loads
proc clock_net_figures {} {
  global block dbu
  set figures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set xs    {}
    set ys    {}
    set loads {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [pin_name $iterm]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {![llength $loads]} {
      continue
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      set cell  port
      set place {0 0}
    } else {
      set cell  [[[$driver getInst] getMaster] getName]
      set place [[$driver getInst] getLocation]
    }
    set slew 0.0
    set sum  0.0
    foreach pin $loads {
      set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set sum  [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set figures [$net getName] [list [expr {($width + $height) / double($dbu)}] $cell $place \
      [llength $loads] $slew [expr {$sum / [llength $loads]}]]
  }
  return $figures
}

# ------------------------------------------------------------------------------
# Extracted figures
# ------------------------------------------------------------------------------
if {$mode eq "extracted"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing -allow_connection_faults
  set figures [clock_net_figures]
  set file [open $table w]
  set worst 0.0
  dict for {name values} $figures {
    puts $file [list $name {*}$values]
    set worst [expr {max($worst, [lindex $values 4])}]
  }
  close $file
  puts [format "Estimate: %d clock nets extracted, worst load transition %.1f ps" [dict size $figures] $worst]

  # Sign-off reads the routed wires with the plain aim
  set_signoff_aim -plain
  set slew_change    0.0
  set arrival_change 0.0
  dict for {name values} [clock_net_figures] {
    set tables [dict get $figures $name]
    set slew_change    [expr {max($slew_change, abs([lindex $values 4] - [lindex $tables 4]))}]
    set arrival_change [expr {max($arrival_change, abs([lindex $values 5] - [lindex $tables 5]))}]
  }
  puts [format "Estimate: the plain aim moves load transitions by %.2f ps and arrivals by %.2f ps at most" \
    $slew_change $arrival_change]
  exit
}

# ------------------------------------------------------------------------------
# Estimates against extraction
# ------------------------------------------------------------------------------
proc error_summary {errors} {
  if {![llength $errors]} {
    return [list 0 0.0 0.0 0.0]
  }
  set sum      0.0
  set absolute 0.0
  set worst    0.0
  foreach value $errors {
    set sum      [expr {$sum + $value}]
    set absolute [expr {$absolute + abs($value)}]
    if {abs($value) > abs($worst)} {
      set worst $value
    }
  }
  set count [llength $errors]
  return [list $count [expr {$sum / $count}] [expr {$absolute / $count}] $worst]
}

set extracted [dict create]
set file [open $table r]
while {[gets $file line] >= 0} {
  dict set extracted [lindex $line 0] [lrange $line 1 end]
}
close $file

puts [format "Estimate: %-11s %-5s %5s  %-23s  %-23s" setting nets count \
  "slew mean |mean| worst" "arrival mean |mean| worst"]
foreach {label commands} $settings {
  source $::env(SET_RC_TCL)
  set_global_route_estimate taut
  eval $commands
  estimate_parasitics -placement

  # A net whose driver cell, driver place or load count differs after routing
  # was changed by the route stage and is not compared
  set missing {}
  set changed {}
  set errors  [dict create]
  dict for {name values} [clock_net_figures] {
    if {![dict exists $extracted $name]} {
      lappend missing $name
      continue
    }
    set routed [dict get $extracted $name]
    if {[lrange $values 1 3] ne [lrange $routed 1 3]} {
      lappend changed $name
      continue
    }
    set group [expr {[lindex $values 0] > $long_net ? "long" : "rest"}]
    dict lappend errors $group,slew    [expr {[lindex $values 4] - [lindex $routed 4]}]
    dict lappend errors $group,arrival [expr {[lindex $values 5] - [lindex $routed 5]}]
  }
  if {[llength $missing]} {
    error "[llength $missing] clock nets of the tree stage are not in $table, such as [lindex $missing 0]"
  }
  if {![dict exists $errors long,slew] && ![dict exists $errors rest,slew]} {
    error "no clock net of the tree stage matches $table"
  }

  foreach group {long rest} {
    set slew    [error_summary [expr {[dict exists $errors $group,slew] ? [dict get $errors $group,slew] : {}}]]
    set arrival [error_summary [expr {[dict exists $errors $group,arrival] ? [dict get $errors $group,arrival] : {}}]]
    puts [format "Estimate: %-11s %-5s %5d  %+6.1f %6.1f %+7.1f  %+6.1f %6.1f %+7.1f" $label $group \
      [lindex $slew 0] {*}[lrange $slew 1 end] {*}[lrange $arrival 1 end]]
  }
}
puts "Estimate: [llength $changed] clock nets changed by the route stage and left out: [join $changed {, }]"

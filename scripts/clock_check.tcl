# ==============================================================================
# clock_check.tcl
# Clock-pin slew and port-register skew at SS
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout        [setting LAYOUT_DEF ""]
set parasitics    [setting SPEF ""]
set constraints   [setting SDC constraints/func.sdc]
set libraries     [setting LIB_FILES ""]
set slew_limit    [setting SLEW_LIMIT_PS 60]
set skew_percent  [setting SKEW_PERCENT 5]
set skew_floor    [setting SKEW_PS 30]
set clock_names   {core_clk cfg_clk}

# Ports timed against a clock; resets, scan and clocks have no budget
set port_inputs   {s_str_* s_len_data* s_len_valid reg_req reg_we reg_addr* reg_wdata* m_code_tready m_len_ready}
set port_outputs  {s_str_tready s_len_ready reg_ack reg_rdata* m_code_* m_len_data* m_len_valid}

proc fail {message} {
  puts "FAIL clock_check: $message"
  exit 1
}

foreach {name path} [list layout $layout parasitics $parasitics] {
  if {$path eq "" || ![file readable $path]} {
    fail "$name '$path' cannot be read"
  }
}
if {[llength $constraints] == 0} {
  fail "no constraints given"
}
foreach path $constraints {
  if {![file readable $path]} {
    fail "constraints '$path' cannot be read"
  }
}
if {[llength $libraries] == 0} {
  fail "no Liberty files given"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_def $layout
  foreach path $constraints {
    read_sdc $path
  }
  read_spef $parasitics
  set_propagated_clock [all_clocks]
} message]} {
  fail "reading the layout failed: $message"
}

# ------------------------------------------------------------------------------
# Clock-pin slew
# ------------------------------------------------------------------------------
# Every clock pin of a register, clock gate or macro, at the worse edge
set clock_pins [all_registers -clock_pins]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend clock_pins [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
}
if {[llength $clock_pins] == 0} {
  fail "no clock pins found"
}

# The limit holds on every clock net, so the inputs of the trees' buffers
# and gates count too. The timer applies the clock-path limit only at the
# sinks, so these pins are gathered from the layout's clock nets.
set tree_pins 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin  [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      fail "clock net pin $name not found by the timer"
    }
    lappend clock_pins $pin
    incr tree_pins
  }
}
if {$tree_pins == 0} {
  fail "the layout marks no clock net"
}
set clock_pins [lsort -unique $clock_pins]

set worst_slew 0.0
set worst_pin  ""
set over       0
set unclocked  0
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || [get_property $pin arrival_max_rise] eq ""} {
    incr unclocked
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    incr over
  }
}
puts [format "clock_check: %d clock pins, worst slew %.1f ps at %s" [llength $clock_pins] $worst_slew $worst_pin]

# ------------------------------------------------------------------------------
# Port-register skew
# ------------------------------------------------------------------------------
# Registers that take an input port or drive an output port, by clock; the
# spread is each one's clock arrival against the mean of its clock's set.
# Clock gates on those paths are left out, since they are not registers.
set inputs  [get_ports $port_inputs]
set outputs [get_ports $port_outputs]
set port_clock_pins {}
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
  if {[get_property $pin is_port]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
  if {[llength $clock_pin] > 0} {
    lappend port_clock_pins {*}$clock_pin
  }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_clock]} {
    lappend port_clock_pins $pin
  }
}

set skew_failures 0
set skew_summary  {}
foreach clock_name $clock_names {
  set clock  [get_clocks $clock_name]
  set period [get_property $clock period]
  set limit  [expr {max($skew_percent * $period / 100.0, $skew_floor)}]
  set arrivals {}
  set seen     [dict create]
  foreach pin $port_clock_pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks] != 1 || [get_full_name $pin_clocks] ne $clock_name} {
      continue
    }
    dict set seen $name 1
    lappend arrivals [list [get_property $pin arrival_max_rise] $name]
  }
  if {[llength $arrivals] == 0} {
    fail "no port registers found on $clock_name"
  }
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set spread 0.0
  set spread_pin ""
  foreach entry $arrivals {
    set distance [expr {abs([lindex $entry 0] - $mean)}]
    if {$distance > $spread} {
      set spread     $distance
      set spread_pin [lindex $entry 1]
    }
  }
  puts [format "clock_check: %s, %d port registers, mean arrival %.1f ps, farthest %.1f ps off (%s), limit %.1f ps" \
    $clock_name [llength $arrivals] $mean $spread $spread_pin $limit]
  lappend skew_summary [format "%s %.1f/%.1f ps" $clock_name $spread $limit]
  if {$spread > $limit} {
    incr skew_failures
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set figure [format "worst clock-pin slew %.1f ps (limit %s), %d over, %d unclocked; port-register skew %s" \
  $worst_slew $slew_limit $over $unclocked [join $skew_summary ", "]]
if {$over > 0 || $unclocked > 0 || $skew_failures > 0} {
  fail $figure
}
puts "PASS clock_check: $figure"
exit 0

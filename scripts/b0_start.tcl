# ==============================================================================
# b0_start.tcl
# Transition and hold figures at the B0 limits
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

set layout           [setting LAYOUT ""]
set parasitics       [setting SPEF ""]
set constraints      [setting SDC constraints/func.sdc]
set libraries        [setting LIB_FILES ""]
set corner           [setting CORNER SS]
set slew_limit       [setting SLEW_LIMIT_PS 90]
set hold_uncertainty [setting HOLD_UNCERTAINTY_PS 10]
set slew_shown       20
set hold_shown       10

proc fail {message} {
  puts "FAIL b0_start: $message"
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
foreach library $libraries {
  if {![file readable $library]} {
    fail "Liberty '$library' cannot be read"
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# A database already holds its LEF, so only a DEF reads the LEF files. The
# port budgets refer to the built clock tree, so the parasitics and the tree
# flag come before the constraints.
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_def $layout
  }
  read_spef $parasitics
  set ::clock_tree_built 1
  foreach path $constraints {
    read_sdc $path
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
} message]} {
  fail "reading the layout failed: $message"
}

set block       [ord::get_db_block]
set dbu_per_um  [$block getDbUnitsPerMicron]
puts "b0_start: corner $corner, $layout with $parasitics"

# ------------------------------------------------------------------------------
# Data-net transition
# ------------------------------------------------------------------------------
# A net's transition is the worst slew on any of its pins. Nets in a clock
# network keep their own 60 ps limit and are left out. The limit applies at
# SS only, so other corners skip this part. The span is the half perimeter
# of the net's pins, since the routed length is not cheap to reach here.
set slew_count 0
set slew_worst 0.0
if {$corner eq "SS"} {
  set net_slew [dict create]
  set pins [concat [get_pins -hierarchical *] [get_ports *]]
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} {
      continue
    }
    if {[llength [get_property $pin clocks]] > 0} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    set name [get_full_name $net]
    if {![dict exists $net_slew $name] || $slew > [lindex [dict get $net_slew $name] 0]} {
      dict set net_slew $name [list $slew $net]
    }
  }

  set slew_list {}
  dict for {name entry} $net_slew {
    lappend slew_list [list [lindex $entry 0] $name [lindex $entry 1]]
  }
  set slew_list [lsort -real -decreasing -index 0 $slew_list]
  set slew_count [llength $slew_list]
  set slew_worst [expr {$slew_count > 0 ? [lindex $slew_list 0 0] : 0.0}]

  puts ""
  puts [format "Data nets over %s ps at %s: %d" $slew_limit $corner $slew_count]
  puts [format "  %-8s  %-7s  %-9s  %-42s  %s" "slew ps" "loads" "span um" "driver" "net"]
  foreach entry [lrange $slew_list 0 [expr {$slew_shown - 1}]] {
    lassign $entry slew name net
    set driver ""
    set loads  0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set cell   [get_cells -of_objects $pin]
        set driver "[get_full_name $pin] ([get_property $cell ref_name])"
      } else {
        incr loads
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        set driver "port [get_full_name $port]"
      } else {
        incr loads
      }
    }
    set box  [[sta::sta_to_db_net $net] getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $dbu_per_um}]
    puts [format "  %-8.1f  %-7d  %-9.1f  %-42s  %s" $slew $loads $span $driver $name]
  }
}

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
# Endpoint kinds, in order: SRAM macro input, scan path, port, other register
proc endpoint_kind {path_end} {
  set endpoint   [get_property $path_end endpoint]
  set startpoint [get_property $path_end startpoint]
  if {[get_property $endpoint is_port]} {
    if {[string match scan_out* [get_full_name $endpoint]]} {
      return scan
    }
    return port
  }
  set cell [get_cells -of_objects $endpoint]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return sram
  }
  if {[get_property $endpoint lib_pin_name] in {SI SE}} {
    return scan
  }
  if {[get_property $startpoint is_port]} {
    if {[string match scan_in* [get_full_name $startpoint]]} {
      return scan
    }
    return port
  }
  return register
}

set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set hold_count [sta::endpoint_violation_count min]

set failing [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set kind_count [dict create sram 0 scan 0 port 0 register 0]
foreach path_end $failing {
  dict incr kind_count [endpoint_kind $path_end]
}

# Worst endpoints, shown whether or not they fail
set worst [find_timing_paths -path_delay min -group_path_count $hold_shown -endpoint_path_count 1 -sort_by_slack]
set kind_ends [dict create sram {} scan {} port {} register {}]
foreach path_end [lrange $worst 0 [expr {$hold_shown - 1}]] {
  dict lappend kind_ends [endpoint_kind $path_end] $path_end
}

puts ""
puts [format "Hold at %s with %s ps uncertainty: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  $corner $hold_uncertainty $hold_worst $hold_total $hold_count]
set kind_titles {sram "SRAM macro input" scan "scan path" port "port" register "other register"}
foreach {kind title} $kind_titles {
  puts [format "  %s: %d failing, %d of the %d worst" $title [dict get $kind_count $kind] \
    [llength [dict get $kind_ends $kind]] $hold_shown]
  foreach path_end [dict get $kind_ends $kind] {
    puts [format "    %8.1f  %s <- %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set kind_summary {}
foreach {kind title} $kind_titles {
  lappend kind_summary "$kind [dict get $kind_count $kind]"
}
puts ""
puts "b0_start: corner            $corner"
if {$corner eq "SS"} {
  puts [format "b0_start: data nets over %s  %d (worst %.1f ps)" $slew_limit $slew_count $slew_worst]
}
puts [format "b0_start: hold WNS          %.1f ps" $hold_worst]
puts [format "b0_start: hold TNS          %.1f ps" $hold_total]
puts [format "b0_start: hold failing      %d (%s)" $hold_count [join $kind_summary ", "]]
exit 0

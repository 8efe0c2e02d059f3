# ==============================================================================
# g5600_start.tcl
# Speed grade 5600 starting figures on a routed layout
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

set layout       [setting LAYOUT ""]
set parasitics   [setting SPEF ""]
set constraints  [setting SDC ""]
set libraries    [setting LIB_FILES ""]
set corner       [setting CORNER SS]
set mode         [setting MODE func]
set slew_limit   [setting SLEW_LIMIT_PS 90]
set slvt_limit   [setting SLVT_LIMIT 35]
set slvt_out     [setting SLVT_LIST_OUT ""]
set slvt_in      [setting SLVT_LIST ""]
set slew_shown   25
set hold_shown   10
set hold_window  40
set ratio_slew   20
set ratio_load   2.88

proc fail {message} {
  puts "FAIL g5600_start: $message"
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
if {$slvt_in ne "" && ![file readable $slvt_in]} {
  fail "SLVT list '$slvt_in' cannot be read"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# Read as sign-off reads it: propagated clocks, the tree flag ahead of the
# constraints, on-chip variation, recovery and gated-clock checks. The
# parasitics are read again after the constraints, because an arrival that
# an SDC asks for keeps each net's reduced model, which a later set_load
# would not reach.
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
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_spef $parasitics
} message]} {
  fail "reading the layout failed: $message"
}

set block      [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
set core_clock [get_clocks -quiet core_clk]
set period     [expr {[llength $core_clock] ? [get_property $core_clock period] : 0}]
puts "g5600_start: mode $mode, corner $corner, core_clk $period ps, $layout with $parasitics"

# ------------------------------------------------------------------------------
# Names and places
# ------------------------------------------------------------------------------
proc is_macro {instance} {
  return [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
}

proc is_driver {pin} {
  set direction [get_property $pin direction]
  if {[get_property $pin is_port]} {
    return [expr {$direction eq "input"}]
  }
  return [expr {$direction eq "output"}]
}

# Pin location in database units
proc pin_place {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set term [$instance findITerm [get_property $pin lib_pin_name]]
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [$instance getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu_per_um}]
}

# Clock gates cloned by the layout's repair carry the original's name with
# the dots and brackets turned into underscores, so they are mapped back.
set gate_names [dict create]
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $gate]
  dict set gate_names [string map {. _ [ _ ] _} $name] $name
}

# Register group: instance name with bit and replica indices starred, and
# the pin for a macro, whose pins differ in kind
proc register_group {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [regsub -all {\[[0-9]+\]} $name {[*]}]
  }
  set cell     [get_cells -of_objects $pin]
  set instance [get_full_name $cell]
  if {[is_macro $cell]} {
    set instance "$instance/[get_property $pin lib_pin_name]"
  }
  if {[regexp {^clone_[0-9]+_(.*)$} $instance -> original] && [dict exists $::gate_names $original]} {
    set instance [dict get $::gate_names $original]
  }
  regsub {\$_.*$} $instance {} instance
  return [regsub -all {\[[0-9]+\]} $instance {[*]}]
}

# ------------------------------------------------------------------------------
# Setup and hold summary
# ------------------------------------------------------------------------------
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set setup_count [sta::endpoint_violation_count max]
set hold_worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set hold_count  [sta::endpoint_violation_count min]

puts ""
puts [format "Setup at %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $corner $setup_worst $setup_total $setup_count]
puts [format "Hold at %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $corner $hold_worst $hold_total $hold_count]

# ------------------------------------------------------------------------------
# Hold by endpoint kind
# ------------------------------------------------------------------------------
proc hold_kind {path_end} {
  set endpoint   [get_property $path_end endpoint]
  set startpoint [get_property $path_end startpoint]
  if {[get_property $endpoint is_port]} {
    if {[string match scan_out* [get_full_name $endpoint]]} {
      return scan
    }
    return port
  }
  if {[is_macro [get_cells -of_objects $endpoint]]} {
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

proc hold_report {title} {
  set counts [dict create port 0 sram 0 scan 0 register 0]
  set shown  [dict create port {} sram {} scan {} register {}]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
    dict incr counts [hold_kind $path_end]
  }
  set nearest [dict create]
  set index 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::hold_window -sort_by_slack] {
    set kind  [hold_kind $path_end]
    set slack [get_property $path_end slack]
    if {![dict exists $nearest $kind]} {
      dict set nearest $kind [format "worst %.1f ps at %s" $slack [get_full_name [get_property $path_end endpoint]]]
    }
    if {$index < $::hold_shown} {
      dict lappend shown $kind [format "    %8.1f  %s <- %s" $slack \
        [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
    }
    incr index
  }
  puts ""
  puts "$title"
  foreach {kind label} {port "port inputs" sram "SRAM inputs" scan "scan paths" register "internal registers"} {
    set worst [expr {[dict exists $nearest $kind] ? [dict get $nearest $kind] : "none under $::hold_window ps"}]
    puts [format "  %-20s %5d failing, %2d of the %d worst, %s" $label [dict get $counts $kind] \
      [llength [dict get $shown $kind]] $::hold_shown $worst]
    foreach line [dict get $shown $kind] {
      puts $line
    }
  }
  return $counts
}

set hold_kinds [hold_report "Hold at $corner by endpoint kind"]

# ------------------------------------------------------------------------------
# Data-net transition
# ------------------------------------------------------------------------------
# The limit applies at SS. A net's transition is the worst slew on its pins,
# and nets of a clock network keep their own limit and are left out. The
# scan_en tree is found by walking buffers and inverters from the port.
proc net_of {pin} {
  if {[get_property $pin is_port]} {
    set net [[$::block findBTerm [get_full_name $pin]] getNet]
    if {$net eq "NULL"} {
      return {}
    }
    return [get_nets -quiet [$net getName]]
  }
  return [get_nets -quiet -of_objects $pin]
}

proc scan_enable_nets {} {
  set found [dict create]
  set port [get_ports -quiet scan_en]
  if {[llength $port] == 0} {
    return $found
  }
  set waiting [list [net_of [sta::get_port_pin $port]]]
  while {[llength $waiting] > 0} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    set name [get_full_name $net]
    if {[dict exists $found $name]} {
      continue
    }
    dict set found $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![string match {BUF*} [get_property $cell ref_name]] && ![string match {INV*} [get_property $cell ref_name]]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set next [net_of $output]
        if {[llength $next] > 0} {
          lappend waiting $next
        }
      }
    }
  }
  return $found
}

# Net kinds, in order: scan, port, SRAM input, repair buffer, internal
proc net_kind {net driver} {
  if {[dict exists $::scan_nets [get_full_name $net]]} {
    return scan
  }
  if {[llength [get_ports -quiet -of_objects $net]] > 0} {
    return port
  }
  set scan_loads 0
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    incr loads
    if {[is_macro [get_cells -of_objects $pin]]} {
      return sram
    }
    if {[get_property $pin lib_pin_name] in {SI SE}} {
      incr scan_loads
    }
  }
  if {$loads > 0 && $scan_loads == $loads} {
    return scan
  }
  if {[regexp {^(rebuffer|load_slew|hold|split|wire|max_|port_buffer)} $driver]} {
    return repair
  }
  return internal
}

set slew_count 0
set slew_worst 0.0
set slew_kinds [dict create port 0 sram 0 scan 0 repair 0 internal 0]
if {$corner eq "SS"} {
  set scan_nets [scan_enable_nets]
  set net_slew [dict create]
  set port_pins [lmap port [get_ports *] {sta::get_port_pin $port}]
  foreach pin [concat [get_pins -hierarchical *] $port_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} {
      continue
    }
    if {[sta::is_clock $pin]} {
      continue
    }
    set net [net_of $pin]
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
  set slew_list  [lsort -real -decreasing -index 0 $slew_list]
  set slew_count [llength $slew_list]
  set slew_worst [expr {$slew_count > 0 ? [lindex $slew_list 0 0] : 0.0}]

  set rows {}
  foreach entry $slew_list {
    lassign $entry slew name net
    set driver ""
    set loads  0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set cell   [get_cells -of_objects $pin]
        set driver "[get_full_name $cell] ([get_property $cell ref_name])"
      } else {
        incr loads
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property [sta::get_port_pin $port] direction] eq "input"} {
        set driver "port [get_full_name $port]"
      } else {
        incr loads
      }
    }
    set kind [net_kind $net $driver]
    dict incr slew_kinds $kind
    set box  [[sta::sta_to_db_net $net] getTermBBox]
    set span [um [expr {[$box dx] + [$box dy]}]]
    lappend rows [list $slew $kind $loads $span [um [$box xMin]] [um [$box xMax]] $driver $name]
  }

  puts ""
  puts [format "Data nets over %s ps at %s: %d" $slew_limit $corner $slew_count]
  set kind_summary {}
  foreach kind {port sram scan repair internal} {
    lappend kind_summary "$kind [dict get $slew_kinds $kind]"
  }
  puts "  by kind: [join $kind_summary {, }]"
  puts [format "  %-7s  %-8s  %-5s  %-7s  %-15s  %-44s  %s" "slew ps" "kind" "loads" "span um" "x um" "driver" "net"]
  foreach row [lrange $rows 0 [expr {$slew_shown - 1}]] {
    lassign $row slew kind loads span x_low x_high driver name
    puts [format "  %-7.1f  %-8s  %-5d  %-7.1f  %6.1f to %-6.1f  %-44s  %s" $slew $kind $loads $span $x_low $x_high $driver $name]
  }
  set others [lrange $rows $slew_shown end]
  if {[llength $others] > 0} {
    set others_by_kind [dict create]
    foreach row $others {
      dict incr others_by_kind [lindex $row 1]
    }
    puts "  and [llength $others] more ([join [lmap {kind count} $others_by_kind {list $kind $count}] {, }])"
  }
  if {![catch {sta::max_slew_violation_count} timer_count]} {
    puts "  the timer's own slew check: $timer_count pins over their limit"
  }
}

# ------------------------------------------------------------------------------
# Failing setup paths
# ------------------------------------------------------------------------------
# Launch is clock to output of the start register or macro, from the clock
# arrival at its clock pin. A port start has no launch cell, and its input
# delay counts as neither cell nor wire. Wire length sums the Manhattan
# distance from each driver pin to the next load pin along the path.
proc launch_delay {pin arrival} {
  if {[get_property $pin is_port]} {
    return 0.0
  }
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $clock_pin]} {
      return [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]
    }
  }
  return 0.0
}

proc vt_of {reference} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $reference -> vt]} {
    return $vt
  }
  return ""
}

# Path ends do not survive a later timing query, so each path is copied out
# first as its slack, endpoint and pins with their arrivals.
proc path_copy {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  return [list [get_property $path_end slack] [get_property $path_end endpoint] $points]
}

proc path_figures {path} {
  lassign $path slack end_pin points
  lassign [lindex $points 0] first arrival
  set launch     [launch_delay $first $arrival]
  set start_xy   [pin_place $first]
  set cells      {}
  set kinds      {}
  set delays     {}
  set repeaters  0
  set cell_delay $launch
  set wire_delay 0.0
  set wire       0
  set drivers    {}
  set previous_xy $start_xy
  if {![get_property $first is_port]} {
    set cell [get_cells -of_objects $first]
    lappend cells [get_full_name $cell]
    lappend kinds [get_property $cell ref_name]
    lappend delays $launch
  }
  foreach point [lrange $points 1 end] {
    lassign $point pin time
    set delay [expr {$time - $arrival}]
    set xy    [pin_place $pin]
    if {[is_driver $pin]} {
      lappend drivers [get_full_name $pin]
      set cell [get_cells -of_objects $pin]
      set reference [get_property $cell ref_name]
      set cell_delay [expr {$cell_delay + $delay}]
      lappend cells [get_full_name $cell]
      lappend kinds $reference
      lappend delays $delay
      if {[regexp {^(BUF|INV|HB)} $reference]} {
        incr repeaters
      }
    } else {
      set wire_delay [expr {$wire_delay + $delay}]
      set wire [expr {$wire + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
    }
    set arrival     $time
    set previous_xy $xy
  }
  set depth [expr {[llength $cells] - ([get_property $first is_port] ? 0 : 1)}]
  return [dict create \
    slack      $slack \
    start      [get_full_name $first] \
    end        [get_full_name $end_pin] \
    start_kind [register_group $first] \
    end_kind   [register_group $end_pin] \
    start_x    [um [lindex $start_xy 0]] \
    end_x      [um [lindex [pin_place $end_pin] 0]] \
    depth      $depth \
    repeaters  $repeaters \
    launch     $launch \
    cell_delay $cell_delay \
    wire_delay $wire_delay \
    wire_um    [um $wire] \
    drivers    $drivers \
    cells      $cells \
    kinds      $kinds \
    delays     $delays]
}

# Cause classes, first match wins, on register groups without indices.
# A failing pair of groups that no class names is listed under its own.
set cause_classes {
  "ports, m_code_tready"                   m_code_tready                           *
  "ports, length streams"                  {[ms]_len_*}                            *
  "string control, clock-gate enables"     *                                       u_string_ctrl.*u_icg
  "length path, zero-length run counts"    u_string_ctrl.u_len_path.g_run.*        u_string_ctrl.u_len_path.*
  "output buffer, side-table read pointer" u_out_buffer.last_read_ptr              u_out_buffer.*
  "compactor, from the prefix sums"        u_jump_chain.prefix_e8                  u_compactor.*
  "compactor, from the place registers"    u_jump_chain.place                      u_compactor.*
  "compactor, fill state"                  u_compactor.*                           u_compactor.*
  "length store read to the length path"   u_string_ctrl.u_len_output.store_read   u_string_ctrl.u_len_path.*
  "length store, address and enable"       u_string_ctrl.u_len_output.store_read   u_string_ctrl.u_len_output.*
  "length scanner, pending distance"       *                                       u_string_ctrl.u_len_scanner.pend_distance
  "length path, head length and new entry" u_string_ctrl.u_len_path.*              u_string_ctrl.u_len_path.*
  "length scanner, from the head select"   u_string_ctrl.u_len_input.head_select   u_string_ctrl.u_len_scanner.*
  "length scanner, from the position"      u_string_ctrl.u_len_scanner.position    u_string_ctrl.u_len_scanner.*
  "length scanner state, other"            u_string_ctrl.u_len_scanner.*           u_string_ctrl.*
  "credit count and held beats"            u_string_ctrl.u_len_path.reserved       u_window_former.*
  "credit count and held beats"            u_window_former.g_held.*                u_string_ctrl.u_len_path.*
  "window former to the output credit"     u_window_former.*                       u_out_buffer.*
  "SRAM read into the match"               g_lookup.u_lookup.u_table.u_macro/rd_out g_lookup.u_lookup.*
  "lookup compare from the window bytes"   g_lookup.u_lookup.*                     g_lookup.u_lookup.match
  "jump chain"                             u_jump_chain.match_e6                   u_jump_chain.*
  "carried start to the prefix sums"       u_jump_chain.start                      u_jump_chain.*
  "table read-back chain"                  u_reg_core.replica                      g_read.*
  "host access into a lookup macro"        u_reg_core.*                            g_lookup.u_lookup.u_table.u_macro/*
  "register-port counters"                 u_reg_core.step                         u_reg_core.*
}

proc cause_class {start_kind end_kind} {
  set start [string map {{[*]} {}} $start_kind]
  set end   [string map {{[*]} {}} $end_kind]
  foreach {name start_pattern end_pattern} $::cause_classes {
    if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
      return $name
    }
  }
  return "other: $start_kind -> $end_kind"
}

# Dictionary of lists: key -> entries; the first entry is the worst
proc add_to {table_name key entry} {
  upvar $table_name table
  dict lappend table $key $entry
}

proc x_range {entries field} {
  set values [lmap entry $entries {dict get $entry $field}]
  return [format "%.0f-%.0f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc vt_mix {entry} {
  set count [dict create R 0 L 0 SL 0]
  foreach reference [dict get $entry kinds] {
    set vt [vt_of $reference]
    if {$vt ne ""} {
      dict incr count $vt
    }
  }
  return "[dict get $count R]R/[dict get $count L]L/[dict get $count SL]SL"
}

proc print_table {title table} {
  puts ""
  puts $title
  puts [format "  %-4s %-7s %-5s %-6s %-9s %-7s %-7s %-6s %-9s %-9s %-11s" \
    ends worst depth bufs cell_ps wire_ps wire_um start_x end_x ends_x vt]
  set order [lsort -real -index 1 [lmap {key entries} $table {list $key [dict get [lindex $entries 0] slack]}]]
  foreach item $order {
    set key     [lindex $item 0]
    set entries [dict get $table $key]
    set worst   [lindex $entries 0]
    puts [format "  %-4d %-7.1f %-5d %-6d %-9.1f %-7.1f %-7.1f %-6.0f %-9.0f %-9s %-11s  %s" \
      [llength $entries] [dict get $worst slack] [dict get $worst depth] [dict get $worst repeaters] \
      [dict get $worst cell_delay] [dict get $worst wire_delay] [dict get $worst wire_um] \
      [dict get $worst start_x] [dict get $worst end_x] [x_range $entries end_x] [vt_mix $worst] $key]
    puts "       worst [dict get $worst start] -> [dict get $worst end]"
  }
}

set failing_setup {}
set group_table [dict create]
set class_table [dict create]
if {$corner eq "SS" && $setup_count > 0} {
  set seen  [dict create]
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
    set end_name [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $seen $end_name]} {
      continue
    }
    dict set seen $end_name 1
    lappend paths [path_copy $path_end]
  }
  foreach path $paths {
    set entry [path_figures $path]
    set class [cause_class [dict get $entry start_kind] [dict get $entry end_kind]]
    dict set entry class $class
    lappend failing_setup $entry
    add_to group_table "[dict get $entry start_kind] -> [dict get $entry end_kind]" $entry
    add_to class_table $class $entry
  }

  print_table "Failing setup endpoints at $corner by cause class ([llength $failing_setup] endpoints)" $class_table
  print_table "Failing setup endpoints at $corner by start and end register group" $group_table
  puts ""
  puts "  Columns: endpoints, worst slack (ps), then for the worst path its cells after the launch, buffers and"
  puts "  inverters among them, cell delay with the launch (ps), wire delay (ps), driver-to-load Manhattan"
  puts "  length (um), start and end x (um); then the x range of all endpoints in the row (um) and the worst"
  puts "  path's cells by threshold voltage."

  puts ""
  puts "Worst path of each cause class, cell by cell (delay ps)"
  foreach {class entries} $class_table {
    set worst [lindex $entries 0]
    puts "  $class: [format %.1f [dict get $worst slack]] ps"
    foreach cell [dict get $worst cells] reference [dict get $worst kinds] delay [dict get $worst delays] {
      puts [format "    %7.1f  %-24s %s" $delay $reference $cell]
    }
  }
}

# ------------------------------------------------------------------------------
# SLVT estimate
# ------------------------------------------------------------------------------
# Delay ratios come from the kit's Liberty tables at one input slew and one
# load, as the mean of rise and fall, interpolated between table points.
proc liberty_text {path} {
  set channel [open $path rb]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc table_numbers {text start keyword} {
  set at [string first $keyword $text $start]
  if {$at < 0} {
    return {}
  }
  set close [string first ");" $text [string first "values" $text $at]]
  set body  [string range $text $at $close]
  regexp {index_1 \("([^"]*)"\)} $body -> first_index
  regexp {index_2 \("([^"]*)"\)} $body -> second_index
  set rows {}
  foreach {-> row} [regexp -all -inline {"([^"]*)"} [string range $body [string first "values" $body] end]] {
    lappend rows [split [string map {" " ""} $row] ,]
  }
  return [list [split [string map {" " ""} $first_index] ,] [split [string map {" " ""} $second_index] ,] $rows]
}

proc bracket {values wanted} {
  set last [expr {[llength $values] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$wanted <= [lindex $values [expr {$i + 1}]]} {
      return $i
    }
  }
  return $last
}

proc table_value {table slew load} {
  lassign $table slews loads rows
  set i [bracket $slews $slew]
  set j [bracket $loads $load]
  set s0 [lindex $slews $i]
  set s1 [lindex $slews [expr {$i + 1}]]
  set l0 [lindex $loads $j]
  set l1 [lindex $loads [expr {$j + 1}]]
  set a [expr {($slew - $s0) / ($s1 - $s0)}]
  set b [expr {($load - $l0) / ($l1 - $l0)}]
  set v00 [lindex $rows $i $j]
  set v01 [lindex $rows $i [expr {$j + 1}]]
  set v10 [lindex $rows [expr {$i + 1}] $j]
  set v11 [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
  return [expr {(1 - $a) * (1 - $b) * $v00 + (1 - $a) * $b * $v01 + $a * (1 - $b) * $v10 + $a * $b * $v11}]
}

proc arc_delay {text cell output input slew load} {
  set at [string first "cell ($cell)" $text]
  if {$at < 0} {
    return ""
  }
  set at [string first "pin ($output)" $text $at]
  set at [string first "related_pin : \"$input\"" $text $at]
  if {$at < 0} {
    return ""
  }
  set rise [table_numbers $text $at cell_rise]
  set fall [table_numbers $text $at cell_fall]
  return [expr {([table_value $rise $slew $load] + [table_value $fall $slew $load]) / 2.0}]
}

set ratio_cells {
  INVx2    INVBUF Y  A
  NAND2x1  SIMPLE Y  A
  AO22x1   AO     Y  A1
  BUFx4    INVBUF Y  A
  SDFHx1   SEQ    QN CLK
  DFFHQNx1 SEQ    QN CLK
}

proc measure_ratios {} {
  set texts [dict create]
  set ratios [dict create]
  puts ""
  puts [format "SLVT delay ratios from the %s Liberty at %s ps input slew and %s fF load" \
    $::corner $::ratio_slew $::ratio_load]
  puts [format "  %-9s %-8s %-8s %-8s %-8s %-8s" cell "RVT ps" "LVT ps" "SLVT ps" SL/R SL/L]
  foreach {cell family output input} $::ratio_cells {
    set delays [dict create]
    foreach {vt suffix} {RVT R LVT L SLVT SL} {
      set path [lsearch -inline -glob $::libraries "*_${family}_${vt}_$::corner*"]
      if {$path eq ""} {
        fail "no $family $vt Liberty among the libraries"
      }
      if {![dict exists $texts $path]} {
        dict set texts $path [liberty_text $path]
      }
      set delay [arc_delay [dict get $texts $path] ${cell}_ASAP7_75t_$suffix $output $input $::ratio_slew $::ratio_load]
      if {$delay eq ""} {
        fail "no $output arc from $input of ${cell}_ASAP7_75t_$suffix in $path"
      }
      dict set delays $suffix $delay
    }
    set to_rvt [expr {[dict get $delays SL] / [dict get $delays R]}]
    set to_lvt [expr {[dict get $delays SL] / [dict get $delays L]}]
    dict set ratios $cell [list $to_rvt $to_lvt]
    puts [format "  %-9s %-8.2f %-8.2f %-8.2f %-8.3f %-8.3f" $cell [dict get $delays R] [dict get $delays L] \
      [dict get $delays SL] $to_rvt $to_lvt]
  }
  return $ratios
}

# Gates scale by the mean ratio of the combinational cells measured, and
# registers by the scan flip-flop's clock-to-output ratio. Macros, wires
# and the capture register's setup stay as they are.
proc scaled_slack {entry gate_ratio flop_ratio} {
  set gain 0.0
  foreach reference [dict get $entry kinds] delay [dict get $entry delays] {
    set vt [vt_of $reference]
    if {$vt eq "" || $vt eq "SL"} {
      continue
    }
    set ratio [expr {[regexp {^(SDF|DFF)} $reference] ? [dict get $flop_ratio $vt] : [dict get $gate_ratio $vt]}]
    set gain [expr {$gain + $delay * (1.0 - $ratio)}]
  }
  return [expr {[dict get $entry slack] + $gain}]
}

proc has_slvt_cell {reference} {
  set name [regsub {_ASAP7_75t_(R|L)$} $reference {_ASAP7_75t_SL}]
  if {$name eq $reference} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

set slvt_summary ""
set cell_count 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && [regexp {_ASAP7_75t_} [$master getName]]} {
    incr cell_count
  }
}

if {$corner eq "SS" && [llength $failing_setup] > 0} {
  set ratios [measure_ratios]
  set gate_ratio [dict create R 0.0 L 0.0]
  set gate_cells 0
  foreach {cell family output input} $ratio_cells {
    if {$family eq "SEQ"} {
      continue
    }
    lassign [dict get $ratios $cell] to_rvt to_lvt
    dict set gate_ratio R [expr {[dict get $gate_ratio R] + $to_rvt}]
    dict set gate_ratio L [expr {[dict get $gate_ratio L] + $to_lvt}]
    incr gate_cells
  }
  dict set gate_ratio R [expr {[dict get $gate_ratio R] / $gate_cells}]
  dict set gate_ratio L [expr {[dict get $gate_ratio L] / $gate_cells}]
  lassign [dict get $ratios SDFHx1] flop_rvt flop_lvt
  set flop_ratio [dict create R $flop_rvt L $flop_lvt]
  puts [format "  gates scaled by %.3f from RVT and %.3f from LVT, registers by %.3f and %.3f" \
    [dict get $gate_ratio R] [dict get $gate_ratio L] $flop_rvt $flop_lvt]

  # Cells on the worst path of each failing endpoint
  set path_cells [dict create]
  set class_cells [dict create]
  foreach entry $failing_setup {
    foreach cell [dict get $entry cells] reference [dict get $entry kinds] {
      if {[vt_of $reference] in {R L}} {
        dict set path_cells $cell $reference
        dict set class_cells [dict get $entry class] $cell 1
      }
    }
  }

  # Cells on any failing path: every data cell with an output of negative
  # slack. Clock pins carry the slack of the paths they launch, so cells of
  # the clock network are left out.
  set cone_cells [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= 0 || [sta::is_clock $pin]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[vt_of $reference] in {R L}} {
      dict set cone_cells [get_full_name $cell] $reference
    }
  }
  set limit_cells [expr {int(floor($slvt_limit / 100.0 * $cell_count))}]

  puts ""
  puts "SLVT cells that the failing cones would need, against $slvt_limit% of $cell_count standard cells ($limit_cells)"
  foreach {label cells} [list "worst paths of the failing endpoints" $path_cells "every failing path" $cone_cells] {
    set count [dict create R 0 L 0]
    dict for {cell reference} $cells {
      dict incr count [vt_of $reference]
    }
    puts [format "  %-38s %6d cells (%d RVT, %d LVT), %.1f%% of cells" $label [dict size $cells] \
      [dict get $count R] [dict get $count L] [expr {100.0 * [dict size $cells] / $cell_count}]]
  }

  # Worst path of each class scaled to SLVT
  set before [dict create]
  foreach {class entries} $class_table {
    dict set before $class [scaled_slack [lindex $entries 0] $gate_ratio $flop_ratio]
  }

  # Every cone cell swapped to SLVT in the timer, then timed again
  set swapped 0
  set missing [dict create]
  dict for {cell reference} $cone_cells {
    set target [has_slvt_cell $reference]
    if {$target eq ""} {
      dict set missing $reference 1
      continue
    }
    replace_cell [get_cells $cell] $target
    incr swapped
  }
  if {$slvt_out ne ""} {
    set list [open $slvt_out w]
    dict for {cell reference} $cone_cells {
      puts $list $cell
    }
    close $list
  }
  set swap_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set swap_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set swap_count [sta::endpoint_violation_count max]

  # The worst path of each class again, through the same pins
  set same_path [dict create]
  foreach {class entries} $class_table {
    set worst [lindex $entries 0]
    set through {}
    foreach pin [dict get $worst drivers] {
      lappend through -through [get_pins $pin]
    }
    set found [find_timing_paths -path_delay max -from [dict get $worst start] {*}$through \
      -to [dict get $worst end] -group_path_count 1]
    dict set same_path $class [expr {[llength $found] ? [get_property [lindex $found 0] slack] : ""}]
  }

  set after_lines {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend after_lines [list [get_property $path_end slack] [format "    %8.1f  %s <- %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]]
  }
  set after_lines [lmap item [lrange [lsort -real -index 0 $after_lines] 0 4] {lindex $item 1}]

  puts ""
  puts "Cause classes with their cells swapped to SLVT (slack ps)"
  puts [format "  %-4s %-7s %-8s %-8s %-8s %-6s  %s" ends now scaled path timed cells class]
  foreach item [lsort -real -index 1 [lmap {class entries} $class_table {list $class [dict get [lindex $entries 0] slack]}]] {
    set class   [lindex $item 0]
    set entries [dict get $class_table $class]
    set timed ""
    foreach entry $entries {
      set slack [get_property [get_pins -quiet [dict get $entry end]] slack_max]
      if {$slack eq ""} {
        set slack [get_property [get_ports -quiet [dict get $entry end]] slack_max]
      }
      if {$timed eq "" || $slack < $timed} {
        set timed $slack
      }
    }
    set cells [expr {[dict exists $class_cells $class] ? [dict size [dict get $class_cells $class]] : 0}]
    set path [dict get $same_path $class]
    puts [format "  %-4d %-7.1f %-8.1f %-8s %-8.1f %-6d  %s" [llength $entries] [lindex $item 1] \
      [dict get $before $class] [expr {$path eq "" ? "none" : [format %.1f $path]}] $timed $cells $class]
  }
  puts "  Columns: slack now, the worst path with its cells scaled by the ratios above, the same path timed"
  puts "  with every cone cell swapped, the class's worst endpoint timed with the swap, and the cells on the"
  puts "  worst paths of the class."
  puts [format "  timed with %d cone cells swapped: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
    $swapped $swap_worst $swap_total $swap_count]
  puts "  worst endpoints with the swap:"
  foreach line $after_lines {
    puts $line
  }
  if {[dict size $missing] > 0} {
    puts "  no SLVT cell for: [join [dict keys $missing] {, }]"
  }
  set slvt_summary [format "%d cone cells (%.1f%%, limit %d), swapped WNS %.1f ps, %d failing" \
    [dict size $cone_cells] [expr {100.0 * [dict size $cone_cells] / $cell_count}] $limit_cells \
    $swap_worst $swap_count]
}

# ------------------------------------------------------------------------------
# Hold with the SLVT swap
# ------------------------------------------------------------------------------
# The list of a setup run at SS, applied here to see what the swap costs
# in hold at this corner
set swap_hold ""
if {$slvt_in ne ""} {
  set list [open $slvt_in r]
  set swapped 0
  foreach cell [split [string trim [read $list]] \n] {
    set instance [get_cells -quiet $cell]
    if {[llength $instance] == 0} {
      fail "SLVT list names '$cell', which the layout does not hold"
    }
    set target [has_slvt_cell [get_property $instance ref_name]]
    if {$target ne ""} {
      replace_cell $instance $target
      incr swapped
    }
  }
  close $list
  set swap_hold [format "WNS %.1f ps, TNS %.1f ps, %d failing with %d cells swapped" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::endpoint_violation_count min] $swapped]
  hold_report "Hold at $corner with the cells of $slvt_in swapped to SLVT"
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set kind_summary {}
foreach kind {port sram scan register} {
  lappend kind_summary "$kind [dict get $hold_kinds $kind]"
}
puts ""
puts "g5600_start: mode $mode, corner $corner, core_clk $period ps"
puts "g5600_start: standard cells     $cell_count"
if {$corner eq "SS"} {
  puts [format "g5600_start: setup WNS          %.1f ps" $setup_worst]
  puts [format "g5600_start: setup TNS          %.1f ps" $setup_total]
  puts [format "g5600_start: setup failing      %d" $setup_count]
  if {[dict size $class_table] > 0} {
    puts "g5600_start: cause classes      [dict size $class_table] ([dict size $group_table] register-group pairs)"
  }
  set kind_text [join [lmap kind {port sram scan repair internal} {list $kind [dict get $slew_kinds $kind]}] {, }]
  puts [format "g5600_start: data nets over %s  %d (worst %.1f ps; %s)" $slew_limit $slew_count $slew_worst $kind_text]
}
puts [format "g5600_start: hold WNS           %.1f ps" $hold_worst]
puts [format "g5600_start: hold TNS           %.1f ps" $hold_total]
puts [format "g5600_start: hold failing       %d (%s)" $hold_count [join $kind_summary ", "]]
if {$slvt_summary ne ""} {
  puts "g5600_start: SLVT               $slvt_summary"
}
if {$swap_hold ne ""} {
  puts "g5600_start: hold with SLVT     $swap_hold"
}
exit 0

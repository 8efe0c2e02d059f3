# ==============================================================================
# xtalk_reading.tcl
# laypnr timing of a routed layout with and without crosstalk
# ==============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir common.tcl]
source [file join $flow_dir clock.tcl]

# ------------------------------------------------------------------------------
# Layout and constraints
# ------------------------------------------------------------------------------
foreach name {READING_DB READING_SDC READING_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

read_libraries
read_db $::env(READING_DB)
set ::clock_tree_built 1
foreach sdc $::env(READING_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
proc corner_slacks {delay corner} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 1e6] {
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

proc negative_slacks {slacks} {
  set negative {}
  foreach slack $slacks {
    if {$slack < 0} {
      lappend negative $slack
    }
  }
  return $negative
}

# Worst input-pin transition of the data nets. The timer gives scan_en no
# transition, since case analysis holds it.
proc data_net_slews {} {
  set worst 0.0
  set where ""
  set over_120 0
  set over_90  0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set net_worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [pin_name $iterm]]
      if {$pin eq ""} {
        continue
      }
      set rise [get_property $pin slew_max_rise]
      set fall [get_property $pin slew_max_fall]
      if {$rise eq "" || $fall eq ""} {
        continue
      }
      set slew [expr {max($rise, $fall)}]
      set net_worst [expr {max($net_worst, $slew)}]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
    if {$net_worst > 120} {
      incr over_120
    }
    if {$net_worst > 90} {
      incr over_90
    }
  }
  return [list $worst $where $over_120 $over_90]
}

proc report_reading {report label} {
  set setup_slow [corner_slacks max slow]
  set setup_miss [negative_slacks $setup_slow]
  set hold_slow  [corner_slacks min slow]
  set hold_fast  [corner_slacks min fast]
  lassign [data_net_slews] data_worst data_where data_over_120 data_over_90

  # Every clock net by its slowest input pin, as the route stage reads them
  set clock_nets [slow_clock_nets 0]
  set clock_worst 0.0
  set clock_where ""
  set clock_over_56 0
  set clock_over_60 0
  dict for {net slew} $clock_nets {
    if {$slew > $clock_worst} {
      set clock_worst $slew
      set clock_where [$net getName]
    }
    if {$slew > 56} {
      incr clock_over_56
    }
    if {$slew > 60} {
      incr clock_over_60
    }
  }

  puts $report "reading $label"
  puts $report [format "  setup WNS slow      %8.1f ps" [tcl::mathfunc::min {*}$setup_slow]]
  puts $report [format "  setup TNS slow      %8.1f ps" [tcl::mathop::+ 0.0 {*}$setup_miss]]
  puts $report [format "  setup misses slow   %8d ends" [llength $setup_miss]]
  puts $report [format "  hold WNS slow       %8.1f ps" [tcl::mathfunc::min {*}$hold_slow]]
  puts $report [format "  hold WNS fast       %8.1f ps" [tcl::mathfunc::min {*}$hold_fast]]
  puts $report [format "  data net worst      %8.1f ps at %s" $data_worst $data_where]
  puts $report [format "  data nets > 120 ps  %8d" $data_over_120]
  puts $report [format "  data nets > 90 ps   %8d" $data_over_90]
  puts $report [format "  clock net worst     %8.1f ps on %s" $clock_worst $clock_where]
  puts $report [format "  clock nets > 56 ps  %8d" $clock_over_56]
  puts $report [format "  clock nets > 60 ps  %8d" $clock_over_60]
  foreach net [lsort [dict keys $clock_nets]] {
    set slew [dict get $clock_nets $net]
    if {$slew > 50} {
      puts $report [format "  clock net %-56s %6.1f ps" [$net getName] $slew]
    }
  }
  flush $report
  return $clock_nets
}

# ------------------------------------------------------------------------------
# Readings
# ------------------------------------------------------------------------------
# The aim is set ahead of each extraction, as the route stage does. The
# default aim adds crosstalk and -plain reads the tables alone. The third is
# the aim of the clock tree and global route hooks, without coupling.
set readings {
  crosstalk   {}
  tables      {-plain}
  no_coupling {-coupling 1 -share 1}
}
set extraction [list extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing -allow_connection_faults]
set report     [open $::env(READING_REPORT) w]
puts $report "layout      $::env(READING_DB)"
puts $report "constraints $::env(READING_SDC)"

set clock_readings [dict create]
foreach {label options} $readings {
  set_signoff_aim {*}$options
  {*}$extraction
  dict set clock_readings $label [report_reading $report $label]
}

# Largest clock-net difference from the tables reading
set tables [dict get $clock_readings tables]
foreach {label options} $readings {
  set largest 0.0
  dict for {net slew} [dict get $clock_readings $label] {
    set largest [expr {max($largest, abs($slew - [dict get $tables $net]))}]
  }
  puts $report [format "clock nets, largest difference %-12s from tables %5.2f ps" $label $largest]
}
close $report

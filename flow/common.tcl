# ==============================================================================
# common.tcl
# Library reading, hooks and stage output
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# From the clock tree on, the fast corner joins the slow one for hold
proc read_libraries {} {
  if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
      read_liberty -corner fast $lib
    }
  } else {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
  }
}

# ------------------------------------------------------------------------------
# Stage database
# ------------------------------------------------------------------------------
# SDC_FILE lists the mode's constraint files, read in order
proc read_constraints {} {
  foreach sdc $::env(SDC_FILE) {
    read_sdc $sdc
  }
}

proc load_stage {name} {
  read_libraries
  read_db [file join $::env(RESULTS_DIR) $name.odb]
  read_constraints
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
  write_db      [file join $::env(RESULTS_DIR) $name.odb]
  write_def     [file join $::env(RESULTS_DIR) $name.def]
  write_verilog [file join $::env(RESULTS_DIR) $name.v]
}

# ------------------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------------------
# A hook holds tool-specific settings; the flow runs without it.
proc run_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    uplevel #0 [list source $::env($name)]
  }
}

# A hook may add options of the tool's own to a command, under its name
proc tool_options {command} {
  if {[info exists ::tool_options($command)]} {
    return $::tool_options($command)
  }
  return {}
}

# ------------------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------------------
# Case analysis holds scan_en in both modes, and the timer gives a constant
# net no slew, so the repair would leave its tree as it finds it (slews near
# 550 ps). The repair runs with scan_en free, and the mode's value returns.
proc repair_design_scan {args} {
  set scan_enable [get_ports scan_en]
  set case_value  [sta::pin_case_logic_value [sta::get_port_pin_error port $scan_enable]]
  unset_case_analysis $scan_enable
  repair_design {*}[tool_options repair_design] {*}$args
  set_case_analysis $case_value $scan_enable
}

# ------------------------------------------------------------------------------
# Timing summary
# ------------------------------------------------------------------------------
proc report_stage_timing {name} {
  set report [file join $::env(REPORTS_DIR) $name.rpt]
  file delete $report
  tee -file $report -append {report_worst_slack -max -digits 1}
  tee -file $report -append {report_tns -max -digits 1}
  tee -file $report -append {report_design_area}
  tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
}

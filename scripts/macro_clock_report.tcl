# ==============================================================================
# macro_clock_report.tcl
# Macro clock arrival, lead and gate enable slack at SS
# ==============================================================================

# A report, not a check: for each macro the late clock arrival at its clock
# pin, the mean arrival at the registers, and, where a gate of its own
# clocks it, the gate's input arrival and its enable's setup slack.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL macro_clock_report: $message"
  exit 1
}

set layout      [setting LAYOUT_DEF ""]
set parasitics  [setting SPEF ""]
set constraints [setting SDC constraints/func.sdc]
set libraries   [setting LIB_FILES ""]
foreach {name path} [list layout $layout parasitics $parasitics] {
  if {$path eq "" || ![file readable $path]} {
    fail "$name '$path' cannot be read"
  }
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
# Registers
# ------------------------------------------------------------------------------
set sum   0.0
set count 0
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_pins -quiet [get_full_name $cell]/GCLK] ne ""} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  fail "no core_clk register found"
}
set mean [expr {$sum / $count}]
puts [format "core_clk registers: %d, mean late arrival %.1f ps" $count $mean]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
puts [format "%-46s %9s %7s %9s %9s %9s" macro "clock ps" "lead ps" "gate in" "GCLK slew" "ENA slack"]
set macros 0
set worst  ""
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set name  [get_full_name $cell]
  set clock [expr {[get_property [get_pins $name/clk] arrival_max_rise]}]
  set base  [string range $name 0 [expr {[string last . $name] - 1}]]
  set gate  [get_cells -quiet [string map {[ \\[ ] \\]} $base.u_clock_gate.u_icg]]
  set gate_in "-"
  set slew    "-"
  set slack   "-"
  if {$gate ne ""} {
    set gate_name [string map {[ \\[ ] \\]} [get_full_name $gate]]
    set gate_in [format %.1f [expr {[get_property [get_pins $gate_name/CLK] arrival_max_rise]}]]
    set slew    [format %.1f [expr {[get_property [get_pins $gate_name/GCLK] slew_max_rise]}]]
    set value   [expr {[get_property [get_pins $gate_name/ENA] slack_max]}]
    set slack   [format %.1f $value]
    if {$worst eq "" || $value < [lindex $worst 0]} {
      set worst [list $value [get_full_name $gate]]
    }
  }
  puts [format "%-46s %9.1f %7.1f %9s %9s %9s" $name $clock [expr {$mean - $clock}] $gate_in $slew $slack]
  incr macros
}
if {$macros == 0} {
  fail "no macro found"
}
if {$worst ne ""} {
  puts [format "worst gate enable setup slack %.1f ps at %s/ENA" {*}$worst]
}
puts "macro_clock_report: $macros macros reported"

# ==============================================================================
# synth.tcl
# gatesyn synthesis of linosa_sce at the slow corner
# ==============================================================================

set out_dir  $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The first library sets the time unit (ps), so the macro views, in ns, come last
read_liberty {*}$::env(SYNTH_CELL_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}$::env(SYNTH_CELL_LEFS)
flow_source $platform/setRC.tcl

# Flip-flops with a scan twin only
set_dont_use $::env(SYNTH_DONT_USE)

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Registers and hierarchy
# ------------------------------------------------------------------------------
# Registers keep their names and polarity so that the equivalence and sign-off checks pair them
set_reset_inputs {core_rst_n cfg_rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay grouped for the cell counts; logic is still optimised across them
set_keep_hierarchy -all -across

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------
read_rtl -top linosa_sce {*}$::env(SYNTH_SOURCES)
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# Sign-off counts port budgets from the mean clock arrival at the registers, so
# the estimated clock tree must not take its latency off them here
set_clock_latency 0 [get_clocks {core_clk cfg_clk}]

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
write_netlist -flat -paths $out_dir/linosa_sce.v
report_results                  > $out_dir/results.txt
report_cell_usage -flat         > $out_dir/cell_usage.txt
report_checks -path_count 20    > $out_dir/paths.txt
report_estimate -path_count 20  > $out_dir/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

# Cells, flip-flops and area of each top-level unit
set units {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[regexp {^([^./]+)[./]} $name -> top] ? $top : "linosa_sce"}]
  foreach key [list $unit total] {
    if {$key ni $units} {
      lappend units $key
      set cells($key) 0
      set flops($key) 0
      set area($key)  0.0
    }
    incr cells($key)
    incr flops($key) [string match DFF* [get_property $cell ref_name]]
    set area($key) [expr {$area($key) + [get_property $cell area]}]
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavour]} {
    incr flavours($flavour)
  }
}

set channel [open $out_dir/unit_cells.txt w]
puts $channel [format "%-24s %8s %8s %12s" unit cells flops "area (um2)"]
foreach unit [concat [lsort -dictionary [lsearch -all -inline -not $units total]] total] {
  puts $channel [format "%-24s %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $area($unit)]
}

# Share of each threshold voltage among the standard cells
puts $channel ""
foreach flavour {R L SL} {
  set count [expr {[info exists flavours($flavour)] ? $flavours($flavour) : 0}]
  puts $channel [format "%-24s %8d %7.1f%%" "cells _ASAP7_75t_$flavour" $count [expr {100.0 * $count / $cells(total)}]]
}
close $channel

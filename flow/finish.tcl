# ==============================================================================
# finish.tcl
# Fill, final checks, final database, netlist and GDS
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires over them. Each filler comes in every threshold voltage of the
# rows' cells, so that a gap between cells of one kind keeps their implant.
filler_placement [lmap cell $::env(FILL_CELLS) {regsub {_[A-Z]+$} $cell {_*}}]
global_connect
check_placement -verbose
run_hook PRE_FINAL_TCL

# ------------------------------------------------------------------------------
# Final database and netlist
# ------------------------------------------------------------------------------
# Fillers, taps and other cells without function stay out of the netlist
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

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# OpenROAD writes no GDS, so the tool's hook streams it; the stage fails
# without one.
file delete $::env(FINAL_GDS)
run_hook WRITE_GDS_TCL
if {![file exists $::env(FINAL_GDS)]} {
  error "no GDS at $::env(FINAL_GDS)"
}

# ------------------------------------------------------------------------------
# Cell area and hold buffers
# ------------------------------------------------------------------------------
# The repair names its hold buffers hold*; the specification caps their area
# at a share of the standard-cell area (fill and taps left out).
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area  0.0
set hold_area  0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $physical_cells} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set report [open [file join $::env(REPORTS_DIR) final_area.rpt] w]
puts $report [format "standard cells %.1f um2, hold buffers %d of %.1f um2, %.2f%%" \
  $cell_area $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
close $report

# ------------------------------------------------------------------------------
# Timing of the final layout
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_stage_timing final
report_clock_skew -digits 1
report_clock_latency -digits 1
run_hook POST_FINAL_TCL

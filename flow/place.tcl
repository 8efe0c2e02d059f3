# ==============================================================================
# place.tcl
# Global placement, scan stitching and detailed placement
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# One tie cell for each constant input, placed beside it
repair_tie_fanout -separation 0.5 [join $::env(TIELO_CELL_AND_PORT) /]
repair_tie_fanout -separation 0.5 [join $::env(TIEHI_CELL_AND_PORT) /]
run_hook PRE_GLOBAL_PLACE_TCL

# ------------------------------------------------------------------------------
# Chain zone density
# ------------------------------------------------------------------------------
# The compaction crossbar is the densest logic, so the chain zone between the
# last lookup pair and the first output buffer is held to a lower density.
set chain_density 45
set lookup_right 0
set buffer_left  [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  if {$master eq "fakeram_256x128"} {
    set lookup_right [expr {max($lookup_right, [$box xMax])}]
  } elseif {$master eq "fakeram_256x64"} {
    set buffer_left [expr {min($buffer_left, [$box xMin])}]
  }
}
set core [$block getCoreArea]
set chain_zone [create_blockage -max_density $chain_density \
  -region [list [expr {$lookup_right / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                [expr {$buffer_left / double($dbu)}]  [expr {[$core yMax] / double($dbu)}]]]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
scan_stitch $block [file join $::env(RESULTS_DIR) 2_place_chains.txt]
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
run_hook POST_GLOBAL_PLACE_TCL

# The density limit serves global placement only; the legalizer takes a
# partial blockage over taps for a fault.
odb::dbBlockage_destroy $chain_zone

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# scan_en reaches every scan flop and clock gate; it gets its buffer tree here
estimate_parasitics -placement
repair_design_scan
repair_timing -setup

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
run_hook PRE_DETAIL_PLACE_TCL
detailed_placement
improve_placement

# Setup repair and the annealer can leave a long port net behind a small driver
repair_design_scan
detailed_placement
check_placement -verbose
run_hook POST_DETAIL_PLACE_TCL

# Repair cells take their supplies from the global connections
global_connect

estimate_parasitics -placement
report_stage_timing 2_place
save_stage 2_place

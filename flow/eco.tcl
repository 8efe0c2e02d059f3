# ==============================================================================
# eco.tcl
# B0 repair of the routed A0 layout
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

# ------------------------------------------------------------------------------
# A0 layout with the B0 constraints
# ------------------------------------------------------------------------------
read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2    0.15
set_global_routing_layer_adjustment M3    0.10
set_global_routing_layer_adjustment M4-M7 0.05
run_hook PRE_ECO_TCL

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set data_slew_limit  90
set slew_margin      15
if {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne ""} {
  set slew_margin $::env(ECO_SLEW_MARGIN)
}
set hold_margin      2
set eco_share_limit  5.0

# ------------------------------------------------------------------------------
# A0 record
# ------------------------------------------------------------------------------
# Macros, cells and fillers as A0 leaves them, to check and count the edit
proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macro_places [dict create]
set start_cells  [dict create]
set fillers      {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
}
set start_count [dict size $start_cells]
puts [format "ECO: A0 holds %d instances besides %d fillers, %d macros" \
  $start_count [llength $fillers] [dict size $macro_places]]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The trees stay as A0 built them: their buffers, gates and taps keep cell
# and place, and the repair leaves their nets alone.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets -quiet [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    incr clock_cells
  }
}
puts "ECO: $clock_cells clock tree cells held"

# ------------------------------------------------------------------------------
# Starting figures
# ------------------------------------------------------------------------------
proc report_eco_timing {name} {
  set report [file join $::env(REPORTS_DIR) $name.rpt]
  file delete $report
  tee -file $report -append {report_worst_slack -max -digits 1}
  tee -file $report -append {report_worst_slack -min -digits 1}
  tee -file $report -append {report_tns -digits 1}
  tee -file $report -append {report_check_types -max_slew -violators}
  tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 10 -digits 1}
}

extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_eco_timing eco_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Router markers
proc report_route_markers {} {
  set count 0
  set file  [open [file join $::env(REPORTS_DIR) eco_route_drc.rpt]]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  puts "ECO: $count markers left by detailed routing, listed in eco_route_drc.rpt"
}

# Fillers give way to the new cells and come back where they still fit. Data
# nets are repaired against the B0 transition limit with a 15% margin, since
# the flow's extraction and sign-off's differ on long wires (a scan enable
# buffer read 93.0 ps at sign-off after a repair to 10% under). scan_en
# is held by case analysis in both modes but switches between them, so its
# tree is repaired as a data net too. The repair of a routed layout is the
# tool's own and stands in the hook; it routes and extracts after each round.
remove_fillers
run_hook ECO_REPAIR_TCL
report_route_markers

# ------------------------------------------------------------------------------
# Second repair pass
# ------------------------------------------------------------------------------
# A design repair follows, with the same margin, and sizes or buffers the
# drivers still near the limit (64 sized, 24 buffers on the A0 layout); the
# incremental route follows every cell that it adds, sizes or moves.
# Left out, the flow's timer read the setup slack 9.6 ps lower (27.3 against
# 36.9 ps) and the repair touched 0.56% of the instances instead of 0.75%.
remove_fillers
global_route -start_incremental
repair_design_scan -slew_margin $slew_margin
detailed_placement
check_placement -verbose

global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) eco_congestion.rpt]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route \
  -output_drc           [file join $::env(REPORTS_DIR) eco_route_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -verbose              1 \
  {*}[tool_options detailed_route]

report_route_markers

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------
# The design repair above reads the wires of the last route, and the cells
# that it adds are routed afterwards. Two more rounds read the new wires with
# the scan enable free: on the mended RTL's B0 sign-off read a scan enable
# buffer that the repair had added at 118.6 ps and the gate pin behind it at
# 133.4 ps once routed.
for {set round 1} {$round <= 2} {incr round} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
  remove_fillers
  global_route -start_incremental
  repair_design_scan -slew_margin $slew_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route \
    -output_drc           [file join $::env(REPORTS_DIR) eco_route_drc.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -verbose              1 \
    {*}[tool_options detailed_route]
  report_route_markers
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# A0's fillers return under their own names wherever no new, sized or moved
# cell now stands, and new fillers close the gaps that are left.
set taken [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq $now} {
    continue
  }
  lassign [instance_box $inst] x_min y_min x_max y_max
  dict lappend taken $y_min [list $x_min $x_max]
}

set returned 0
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x_max  [expr {$x + [$master getWidth]}]
  set free   1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr returned
  }
}
filler_placement [lmap cell $::env(FILL_CELLS) {regsub {_[A-Z]+$} $cell {_*}}]
global_connect
check_placement -verbose
puts [format "ECO: %d of %d A0 fillers returned" $returned [llength $fillers]]

# ------------------------------------------------------------------------------
# Frozen parts
# ------------------------------------------------------------------------------
# Macros keep A0's places and orientations, or the stage fails
set moved_macros {}
dict for {name place} $macro_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend moved_macros $name
  }
}
if {[llength $moved_macros] > 0} {
  error "macros differ from A0 in place or orientation: [join $moved_macros {, }]"
}

# ------------------------------------------------------------------------------
# Edit size
# ------------------------------------------------------------------------------
# Fillers are left out on both sides; the base is A0's instance count.
set added   0
set resized 0
set moved   0
set kept    [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  dict set kept $name 1
  lassign [dict get $start_cells $name] start_master start_x start_y
  if {[$master getName] ne $start_master} {
    incr resized
  } elseif {[list {*}[$inst getLocation]] ne [list $start_x $start_y]} {
    incr moved
  }
}
set removed [expr {$start_count - [dict size $kept]}]
set touched [expr {$added + $resized + $moved + $removed}]
set share   [expr {100.0 * $touched / $start_count}]
set report [open [file join $::env(REPORTS_DIR) eco_size.rpt] w]
puts $report [format "base %d A0 instances (fillers left out)" $start_count]
puts $report [format "added %d, resized %d, moved %d, removed %d" $added $resized $moved $removed]
puts $report [format "touched %d, %.2f%% of the base, limit %.1f%%" $touched $share $eco_share_limit]
close $report
puts [format "ECO: added %d, resized %d, moved %d, removed %d: %.2f%% of %d" \
  $added $resized $moved $removed $share $start_count]
if {$share > $eco_share_limit} {
  error [format "the repair touched %.2f%% of A0's instances, over %.1f%%" $share $eco_share_limit]
}

# ------------------------------------------------------------------------------
# B0 database, netlist and GDS
# ------------------------------------------------------------------------------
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

file delete $::env(FINAL_GDS)
run_hook WRITE_GDS_TCL
if {![file exists $::env(FINAL_GDS)]} {
  error "no GDS at $::env(FINAL_GDS)"
}

# ------------------------------------------------------------------------------
# Final figures
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
report_eco_timing eco_after

# ==============================================================================
# floorplan.tcl
# Outline, macros, keep-outs, pins, taps and scan flops
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------
proc find_macros {block master count} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master, found [llength $found]"
  }
  set by_name {}
  foreach inst $found {
    dict set by_name [$inst getName] $inst
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend sorted [dict get $by_name $name]
  }
  return $sorted
}

# Takes the span x0..x1 (database units) out of every row that overlaps y0..y1
set row_cut_count 0
proc cut_row_span {block x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
      continue
    }
    set site    [$row getSite]
    set width   [$site getWidth]
    set origin  [$row getOrigin]
    set orient  [$row getOrient]
    set left    [expr {($x0 - [lindex $origin 0]) / $width}]
    set right   [expr {($x1 - [lindex $origin 0] + $width - 1) / $width}]
    set total   [$row getSiteCount]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ROW_CUT_[incr ::row_cut_count] $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $left $width
    }
    if {$right < $total} {
      odb::dbRow_create $block ROW_CUT_[incr ::row_cut_count] $site [expr {[lindex $origin 0] + $right * $width}] [lindex $origin 1] \
        $orient HORIZONTAL [expr {$total - $right}] $width
    }
  }
}

# Bits of a bus, most significant first
proc bus_bits {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spreads the pins of one edge from north to south on M4 tracks; a "|" in the
# list leaves a gap of two pitches between interfaces.
proc place_edge_pins {block side pins bottom top die_width} {
  set track_pitch  0.048
  set track_offset 0.012
  set end_margin   1.0
  set slots [expr {[llength $pins] + [llength [lsearch -all $pins |]]}]
  set pitch [expr {floor(($top - $bottom - 2.0 * $end_margin) / $slots / $track_pitch) * $track_pitch}]
  set x     [expr {$side eq "west" ? 0.0 : $die_width}]
  set y     [expr {$top - $end_margin}]
  foreach pin $pins {
    if {$pin eq "|"} {
      set y [expr {$y - 2.0 * $pitch}]
      continue
    }
    if {[$block findBTerm $pin] eq "NULL"} {
      error "no port $pin"
    }
    set track [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $pin -layer M4 -location [list $x $track] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------
read_lefs
read_libraries
foreach netlist $::env(SYNTH_NETLIST_FILES) {
  read_verilog $netlist
}
link_design $::env(DESIGN_NAME)
read_constraints
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
run_hook PRE_FLOORPLAN_TCL

# ------------------------------------------------------------------------------
# Area to be placed
# ------------------------------------------------------------------------------
# Utilization counts macros with the cells, because the 84 um lookup macros
# would not fit a 5:1 core sized on cell area alone. Cell area is taken with
# the scan flops that replace the plain ones below.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set site        [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_area   [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
foreach inst [scan_candidates $block] {
  set master    [$inst getMaster]
  set cell_area [expr {$cell_area + $scan_area - [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Floorplan: cells with scan %.1f um2, macros %.1f um2" $cell_area $macro_area]

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# A speed grade drops into the released slot: OUTLINE_FILE holds the outline
# and pins that flow/outline_query.tcl found in the released floorplan.
if {[info exists ::env(OUTLINE_FILE)] && $::env(OUTLINE_FILE) ne ""} {
  source $::env(OUTLINE_FILE)
}

set utilization  0.48
set aspect_ratio 5.0
set margin       [expr {4 * $row_height}]

# Lookup pairs: two 256x128 macros facing a channel that holds both units
set lookup_master  fakeram_256x128
set lookup_channel 15.0
set lookup_gap_min 4.0
set lookup_gap_max 6.0

# Output buffer pairs: two 256x64 macros facing their write and drain logic
set buffer_master  fakeram_256x64
set buffer_channel 8.0
set buffer_gap     5.0

# Length store beside the m_len port logic
set length_master  fakeram7_256x32
set length_margin  12.0

# Zone edges in um of a 430 um core, scaled with the core width
set zone_lookup_start 50.0
set zone_lookup_end   255.0
set zone_buffer_start 330.0
set zone_reference    430.0

set halo_x 1.0
set halo_y 0.54

# Output buffer arrangement: "row" puts both pairs in one row flush south;
# "stack" puts one pair flush south and one flush north at the same x
set buffer_arrangement row

# A derivative's settings file may change any target above
if {[info exists ::env(FLOORPLAN_SETTINGS)] && $::env(FLOORPLAN_SETTINGS) ne ""} {
  source $::env(FLOORPLAN_SETTINGS)
}

# ------------------------------------------------------------------------------
# Macros by master
# ------------------------------------------------------------------------------
# Instance names sort in offset order (the generate index is in the name).
set lookup_macros [find_macros $block $lookup_master 8]
set buffer_macros [find_macros $block $buffer_master 4]
set length_macros [find_macros $block $length_master 1]

set lookup_width  [expr {[[[lindex $lookup_macros 0] getMaster] getWidth] / double($dbu)}]
set lookup_height [expr {[[[lindex $lookup_macros 0] getMaster] getHeight] / double($dbu)}]
set buffer_width  [expr {[[[lindex $buffer_macros 0] getMaster] getWidth] / double($dbu)}]
set length_width  [expr {[[[lindex $length_macros 0] getMaster] getWidth] / double($dbu)}]
set length_height [expr {[[[lindex $length_macros 0] getMaster] getHeight] / double($dbu)}]

# ------------------------------------------------------------------------------
# Outline, macros and taps
# ------------------------------------------------------------------------------
# The first pass places the taps on an outline sized without them; the second
# sizes the outline again with their measured area.
set tap_area 0.0
foreach pass {1 2} {
  # Core height from the area and the die's 5:1 ratio, or the released
  # outline that a speed grade keeps
  if {[info exists outline_die]} {
    set die_width   [lindex $outline_die 2]
    set die_height  [lindex $outline_die 3]
    set core_width  [expr {[lindex $outline_core 2] - [lindex $outline_core 0]}]
    set core_height [expr {[lindex $outline_core 3] - [lindex $outline_core 1]}]
    if {abs([lindex $outline_core 0] - $margin) > 0.001 || abs([lindex $outline_core 1] - $margin) > 0.001} {
      error "the released core does not start $margin um inside its die"
    }
  } else {
    set core_area   [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
    set linear      [expr {2.0 * ($aspect_ratio - 1.0) * $margin}]
    set core_height [expr {(sqrt($linear * $linear + 4.0 * $aspect_ratio * $core_area) - $linear)
                           / (2.0 * $aspect_ratio)}]
    set rows        [expr {int(round($core_height / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set die_height  [expr {$core_height + 2.0 * $margin}]
    set sites       [expr {int(round(($aspect_ratio * $die_height - 2.0 * $margin) / $site_width))}]
    set core_width  [expr {$sites * $site_width}]
    set die_width   [expr {$core_width + 2.0 * $margin}]
  }
  if {$core_height < $lookup_height + $row_height} {
    error "core height $core_height um leaves no room beside the $lookup_height um lookup macros"
  }

  initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      $::env(PLACE_SITE)
  source $::env(MAKE_TRACKS)

  set core_left   $margin
  set core_bottom $margin
  set core_right  [expr {$margin + $core_width}]
  set core_top    [expr {$margin + $core_height}]
  set scale       [expr {$core_width / $zone_reference}]

  # Lookup zone: four pairs flush south, west macro mirrored to face its partner
  set zone_start  [expr {$core_left + $zone_lookup_start * $scale}]
  set zone_width  [expr {($zone_lookup_end - $zone_lookup_start) * $scale}]
  set pair_width  [expr {2.0 * $lookup_width + $lookup_channel}]
  set lookup_gap  [expr {min($lookup_gap_max, max($lookup_gap_min, ($zone_width - 4.0 * $pair_width) / 3.0))}]
  set pairs_width [expr {4.0 * $pair_width + 3.0 * $lookup_gap}]
  set pair_x      [expr {$zone_start + ($zone_width - $pairs_width) / 2.0}]
  foreach {west east} $lookup_macros {
    place_macro -macro_name [$west getName] -location [list $pair_x $core_bottom] -orientation MY
    place_macro -macro_name [$east getName] \
      -location [list [expr {$pair_x + $lookup_width + $lookup_channel}] $core_bottom] -orientation R0
    set pair_x [expr {$pair_x + $pair_width + $lookup_gap}]
  }

  # Buffer zone: two facing pairs in one row flush south, or stacked
  set buffer_x [expr {$core_left + $zone_buffer_start * $scale}]
  set buffer_y $core_bottom
  foreach {west east} $buffer_macros {
    place_macro -macro_name [$west getName] -location [list $buffer_x $buffer_y] -orientation MY
    place_macro -macro_name [$east getName] \
      -location [list [expr {$buffer_x + $buffer_width + $buffer_channel}] $buffer_y] -orientation R0
    if {$buffer_arrangement eq "stack"} {
      set buffer_y [expr {$core_top - [[$west getMaster] getHeight] / double($dbu) - 0.1}]
    } else {
      set buffer_x [expr {$buffer_x + 2.0 * $buffer_width + $buffer_channel + $buffer_gap}]
    }
  }

  # Length store flush north near the east edge, pins facing the m_len logic
  set length_x [expr {$core_right - $length_margin - $length_width}]
  set length_y [expr {$core_top - $length_height - 0.1}]
  place_macro -macro_name [[lindex $length_macros 0] getName] -location [list $length_x $length_y] -orientation MY

  # The slivers north of the lookup macros lose their rows and get hard
  # blockages, so they carry routing only.
  cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
  set slivers {}
  foreach macro $lookup_macros {
    set box [$macro getBBox]
    cut_row_span $block [$box xMin] [$box yMax] [$box xMax] [expr {round($core_top * $dbu)}]
    lappend slivers [create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
                                                   [expr {[$box xMax] / double($dbu)}] $core_top]]
  }

  tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $halo_x \
    -halo_width_y   $halo_y

  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
      set master   [$inst getMaster]
      set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  if {$pass == 1} {
    tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_
    foreach blockage $slivers {
      odb::dbBlockage_destroy $blockage
    }
    foreach inst [concat $lookup_macros $buffer_macros $length_macros] {
      $inst setPlacementStatus NONE
    }
  }
}

foreach inst [concat $lookup_macros $buffer_macros $length_macros] {
  $inst setPlacementStatus FIRM
}

set used [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um, taps %.1f um2, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height $tap_area [expr {100.0 * $used}]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Each edge lists its interfaces from north to south in data-flow order:
# the register port and its clock in the north-west, the length stream next to
# the string control, the core clock root in the middle, the string bytes
# beside the window former; on the east the compressed lengths beside the
# length store and the compressed bytes beside the output buffers.
set west_pins [concat \
  [bus_bits reg_rdata 32] reg_ack [bus_bits reg_wdata 32] [bus_bits reg_addr 16] reg_we reg_req | \
  cfg_clk cfg_rst_n | \
  s_len_ready s_len_valid [bus_bits s_len_data 32] | \
  core_clk core_rst_n | \
  s_str_tready s_str_tvalid s_str_tlast [bus_bits s_str_tkeep 8] [bus_bits s_str_tdata 64] | \
  scan_en [bus_bits scan_in 8]]
set east_pins [concat \
  m_len_ready m_len_valid [bus_bits m_len_data 32] | \
  m_code_tready m_code_tvalid m_code_tlast [bus_bits m_code_tkeep 16] [bus_bits m_code_tdata 128] | \
  [bus_bits scan_out 8]]

if {[info exists outline_pins]} {
  set placed {}
  foreach pin $outline_pins {
    lassign $pin name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      error "no port $name"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
    lappend placed $name
  }
  foreach name [concat $west_pins $east_pins] {
    if {$name ne "|" && $name ni $placed} {
      error "the released outline has no pin $name"
    }
  }
} else {
  place_edge_pins $block west $west_pins $core_bottom $core_top $die_width
  place_edge_pins $block east $east_pins $core_bottom $core_top $die_width
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
scan_swap $block

run_hook POST_FLOORPLAN_TCL

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] pdn.tcl]

save_stage 1_floorplan

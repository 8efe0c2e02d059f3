# ==============================================================================
# spares.tcl
# Spare groups and ID tie pairs placed before placement
# ==============================================================================

# Runs at the end of the floorplan, after the taps, in a netlist that holds
# the spare groups and ID tie pairs from synthesis. The cells and their nets
# are put under dont_touch, so that the tie-fanout repair ahead of global
# placement and every later repair leave them as synthesized, and the cells
# are placed here and fixed. A group's flip-flop is fixed with its group but
# stays free of dont_touch: it is an ordinary sink of the clock tree and is
# stitched into the chains by location, so its SI leaves the group's tie.

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set spare_pattern     {^g_spare\[(\d+)\]\.u_group\.(.+)$}
set id_pattern        {^u_reg_port\.g_id\[(\d+)\]\.u_id_bit\.(u_high|u_low)$}
set spare_bound       40.0
set spare_sample_x    2.0
set spare_sample_rows 4
set spare_rounds      10
set spare_row_reach   12
set port_pattern      reg_*
set port_inset        6.0
set id_inset          12.0

# SPARE_DONT_TOUCH=0 leaves the cells free, for the run on which the spare
# tie check must fail
set spare_dont_touch [expr {![info exists ::env(SPARE_DONT_TOUCH)] || $::env(SPARE_DONT_TOUCH) ne "0"}]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# The database escapes the brackets of instance names
set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

set spare_groups [dict create]
set id_pairs     [dict create]
foreach inst [$spare_block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $spare_pattern $name -> index member]} {
    dict lappend spare_groups $index $inst
  } elseif {[regexp $id_pattern $name -> bit side]} {
    dict set id_pairs $bit $side $inst
  }
}
if {[dict size $spare_groups] == 0 || [dict size $id_pairs] == 0} {
  error "spares: the netlist holds [dict size $spare_groups] spare groups and [dict size $id_pairs] ID pairs"
}

proc spare_is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc spare_group_clock {cells} {
  foreach inst $cells {
    if {[spare_is_flop $inst]} {
      return [[[$inst findITerm CLK] getNet] getName]
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# dont_touch
# ------------------------------------------------------------------------------
set touched_cells 0
set touched_nets  [dict create]
dict for {index cells} $spare_groups {
  set tie ""
  foreach inst $cells {
    if {[[$inst getMaster] getName] in [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]} {
      set tie $inst
    }
  }
  if {$tie eq ""} {
    error "spares: group $index has no tie cell"
  }
  foreach inst $cells {
    if {[spare_is_flop $inst]} {
      [$inst findITerm SI] disconnect
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] $net
      }
    }
    $inst setDoNotTouch $spare_dont_touch
    incr touched_cells
  }
}
dict for {bit pair} $id_pairs {
  if {![dict exists $pair u_high] || ![dict exists $pair u_low]} {
    error "spares: ID bit $bit lacks one of its two tie cells"
  }
  foreach side {u_high u_low} {
    set inst [dict get $pair $side]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$net getName] $net
      }
    }
    $inst setDoNotTouch $spare_dont_touch
    incr touched_cells
  }
}
dict for {name net} $touched_nets {
  $net setDoNotTouch $spare_dont_touch
}
puts "Spares: [dict size $spare_groups] groups, [dict size $id_pairs] ID pairs, $touched_cells cells and\
  [dict size $touched_nets] nets [expr {$spare_dont_touch ? "under dont_touch" : "left free of dont_touch"}]"

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------
# Each row keeps its free site spans, taps and end caps taken out
set spare_rows {}
foreach row [$spare_block getRows] {
  set box   [$row getBBox]
  set site  [$row getSite]
  lappend spare_rows [list $row [$box xMin] [$box yMin] [$box yMax] [$site getWidth] [$row getSiteCount] \
                           [list [list 0 [$row getSiteCount]]]]
}

proc take_span {row_index first count} {
  set row   [lindex $::spare_rows $row_index]
  set spans {}
  foreach span [lindex $row 6] {
    lassign $span low high
    if {$first >= $high || $first + $count <= $low} {
      lappend spans $span
      continue
    }
    if {$first > $low} {
      lappend spans [list $low $first]
    }
    if {$first + $count < $high} {
      lappend spans [list [expr {$first + $count}] $high]
    }
  }
  lset ::spare_rows $row_index 6 $spans
}

set rows_at [dict create]
set index 0
foreach row $::spare_rows {
  dict lappend rows_at [lindex $row 2] $index
  incr index
}
foreach inst [$spare_block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} {
    continue
  }
  foreach index [dict get $rows_at [$box yMin]] {
    lassign [lindex $::spare_rows $index] handle row_x row_low row_high site_width site_count
    if {[$box xMax] <= $row_x || [$box xMin] >= $row_x + $site_count * $site_width} {
      continue
    }
    set first [expr {([$box xMin] - $row_x) / $site_width}]
    set last  [expr {([$box xMax] - $row_x + $site_width - 1) / $site_width}]
    take_span $index $first [expr {$last - $first}]
  }
}

# ------------------------------------------------------------------------------
# Sites of the groups
# ------------------------------------------------------------------------------
# Sample points over the rows stand for the standard cells that placement
# will spread there. The cfg_clk groups take the register port; the others
# are spread by farthest point, then each is moved to the middle of the
# points that it serves, so that every point lies within the bound.
set sample_x {}
set sample_y {}
set core_low [[$spare_block getCoreArea] yMin]
foreach row $::spare_rows {
  lassign $row handle row_x row_low row_high site_width site_count
  if {(($row_low - $core_low) / ($row_high - $row_low)) % $spare_sample_rows == 0} {
    set y [expr {($row_low + $row_high) / 2}]
    for {set x $row_x} {$x < $row_x + $site_count * $site_width} {set x [expr {$x + round($spare_sample_x * $spare_dbu)}]} {
      lappend sample_x $x
      lappend sample_y $y
    }
  }
}

proc site_distances {sites} {
  set nearest {}
  set owner   {}
  foreach x $::sample_x y $::sample_y {
    set best      ""
    set best_site 0
    set index     0
    foreach site $sites {
      lassign $site site_x site_y
      set far [expr {abs($site_x - $x) + abs($site_y - $y)}]
      if {$best eq "" || $far < $best} {
        set best      $far
        set best_site $index
      }
      incr index
    }
    lappend nearest $best
    lappend owner   $best_site
  }
  return [list $nearest $owner]
}

proc nearest_sample {x y} {
  set best ""
  foreach sample_x $::sample_x sample_y $::sample_y {
    set far [expr {abs($sample_x - $x) + abs($sample_y - $y)}]
    if {$best eq "" || $far < $best_far} {
      set best     [list $sample_x $sample_y]
      set best_far $far
    }
  }
  return $best
}

# Register port: the middle of its pins, moved into the core
set port_low  ""
set port_high ""
foreach bterm [$spare_block getBTerms] {
  if {![string match $port_pattern [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {$port_low eq "" || [$box yMin] < $port_low} { set port_low [$box yMin] }
    if {$port_high eq "" || [$box yMax] > $port_high} { set port_high [$box yMax] }
  }
}
set spare_core [$spare_block getCoreArea]
set port_x  [expr {[$spare_core xMin] + round($port_inset * $spare_dbu)}]
set port_y  [expr {($port_low + $port_high) / 2}]

set cfg_groups   {}
set other_groups {}
foreach index [lsort -integer [dict keys $spare_groups]] {
  if {[spare_group_clock [dict get $spare_groups $index]] eq "cfg_clk"} {
    lappend cfg_groups $index
  } else {
    lappend other_groups $index
  }
}

# The cfg_clk groups stand one above the other at the port
set sites {}
set step  [expr {($port_high - $port_low) / (2 * max(1, [llength $cfg_groups]))}]
set index 0
foreach group $cfg_groups {
  lappend sites [nearest_sample $port_x [expr {$port_y + (2 * $index + 1 - [llength $cfg_groups]) * $step}]]
  incr index
}
set cfg_count [llength $sites]

lassign [site_distances $sites] nearest
foreach group $other_groups {
  set best 0
  set index 0
  foreach far $nearest {
    if {$far > [lindex $nearest $best]} {
      set best $index
    }
    incr index
  }
  set point [list [lindex $sample_x $best] [lindex $sample_y $best]]
  lappend sites $point
  lassign [site_distances [list $point]] distances
  set nearest [lmap old $nearest new $distances {expr {min($old, $new)}}]
}

for {set round 0} {$round < $spare_rounds} {incr round} {
  lassign [site_distances $sites] nearest owner
  set spans [dict create]
  foreach x $sample_x y $sample_y site $owner {
    set sum        [expr {$x + $y}]
    set difference [expr {$x - $y}]
    if {![dict exists $spans $site]} {
      dict set spans $site [list $sum $sum $difference $difference]
    } else {
      lassign [dict get $spans $site] sum_low sum_high difference_low difference_high
      dict set spans $site [list [expr {min($sum_low, $sum)}] [expr {max($sum_high, $sum)}] \
        [expr {min($difference_low, $difference)}] [expr {max($difference_high, $difference)}]]
    }
  }
  for {set site $cfg_count} {$site < [llength $sites]} {incr site} {
    if {![dict exists $spans $site]} {
      continue
    }
    lassign [dict get $spans $site] sum_low sum_high difference_low difference_high
    set sum        [expr {($sum_low + $sum_high) / 2.0}]
    set difference [expr {($difference_low + $difference_high) / 2.0}]
    lset sites $site [nearest_sample [expr {($sum + $difference) / 2.0}] [expr {($sum - $difference) / 2.0}]]
  }
}
lassign [site_distances $sites] nearest
set worst_planned [expr {[tcl::mathfunc::max {*}$nearest] / double($spare_dbu)}]
if {$worst_planned > $spare_bound} {
  error [format "spares: the planned groups leave a row point %.1f um from the nearest, over %.1f um" $worst_planned $spare_bound]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# A unit (one cell, or an ID pair side by side) takes the free span nearest
# its aim among the rows within reach, and is fixed there.
proc place_unit {cells aim_x aim_y} {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set best ""
  set index 0
  foreach row $::spare_rows {
    lassign $row handle row_x row_low row_high site_width site_count spans
    set row_y [expr {($row_low + $row_high) / 2}]
    if {abs($row_y - $aim_y) > $::spare_row_reach * ($row_high - $row_low)} {
      incr index
      continue
    }
    set count [expr {($width + $site_width - 1) / $site_width}]
    set aim   [expr {round(double($aim_x - $row_x - $width / 2) / $site_width)}]
    foreach span $spans {
      lassign $span low high
      if {$high - $low < $count} {
        continue
      }
      set first [expr {min(max($aim, $low), $high - $count)}]
      set x     [expr {$row_x + $first * $site_width + $width / 2}]
      set far   [expr {abs($x - $aim_x) + abs($row_y - $aim_y)}]
      if {$best eq "" || $far < [lindex $best 0]} {
        set best [list $far $index $first $count]
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no free span for [lmap inst $cells {$inst getName}]"
  }
  lassign $best far index first count
  lassign [lindex $::spare_rows $index] handle row_x row_low
  set x [expr {$row_x + $first * [lindex $::spare_rows $index 4]}]
  foreach inst $cells {
    $inst setOrient [$handle getOrient]
    $inst setLocation $x $row_low
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  take_span $index $first $count
}

set group_index 0
foreach group [concat $cfg_groups $other_groups] {
  lassign [lindex $sites $group_index] site_x site_y
  set cells [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} [dict get $spare_groups $group]]
  foreach inst $cells {
    place_unit [list $inst] $site_x $site_y
  }
  set clock [spare_group_clock [dict get $spare_groups $group]]
  puts [format "Spares: group %d%s at %.1f %.1f um, %d cells" $group \
    [expr {$clock eq "" ? " (no flip-flop)" : " on $clock"}] \
    [expr {$site_x / double($spare_dbu)}] [expr {$site_y / double($spare_dbu)}] [llength $cells]]
  incr group_index
}

# ID pairs: low and high side by side, beside the port
set id_x [expr {[$spare_core xMin] + round($id_inset * $spare_dbu)}]
foreach bit [lsort -integer [dict keys $id_pairs]] {
  set pair [dict get $id_pairs $bit]
  place_unit [list [dict get $pair u_low] [dict get $pair u_high]] $id_x $port_y
}
puts [format "Spares: %d groups and %d ID pairs placed and fixed, farthest row point %.1f um from a group" \
  [llength $sites] [dict size $id_pairs] $worst_planned]

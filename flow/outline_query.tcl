# ==============================================================================
# outline_query.tcl
# Outline and pins of a released layout, for a grade or derivative
# ==============================================================================

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS OUTLINE_SOURCE OUTLINE_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "outline query: $name is not set"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(OUTLINE_SOURCE)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
  global dbu
  set values {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [format %.3f [expr {$value / $dbu}]]
  }
  return $values
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# A derivative of the released height takes its own width (OUTLINE_WIDTH,
# um): the core keeps its margin inside the die, and the east pins move to
# the new east edge at their released y.
set die        [microns [$block getDieArea]]
set core       [microns [$block getCoreArea]]
set east_shift 0.0
if {[info exists ::env(OUTLINE_WIDTH)] && $::env(OUTLINE_WIDTH) ne ""} {
  set width      $::env(OUTLINE_WIDTH)
  set east_shift [expr {$width - [lindex $die 2]}]
  set die        [list [lindex $die 0] [lindex $die 1] [format %.3f $width] [lindex $die 3]]
  set core       [list [lindex $core 0] [lindex $core 1] [format %.3f [expr {[lindex $core 2] + $east_shift}]] [lindex $core 3]]
}

set lines {}
lappend lines "# Outline and pins queried from $::env(OUTLINE_SOURCE) by flow/outline_query.tcl"
if {$east_shift != 0.0} {
  lappend lines [format "# Die width %.3f um: east pins moved by %.3f um" [lindex $die 2] $east_shift]
}
lappend lines [list set outline_die  $die]
lappend lines [list set outline_core $core]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Each signal pin as name, layer, centre and size in um; the supply pins
# belong to the power grid, which the floorplan builds again
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "outline query: pin [$bterm getName] has no single shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  lassign [microns $box] x0 y0 x1 y1
  if {$x1 >= [lindex [microns [$block getDieArea]] 2]} {
    set x0 [expr {$x0 + $east_shift}]
    set x1 [expr {$x1 + $east_shift}]
  }
  lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
    [format %.4f [expr {($x0 + $x1) / 2.0}]] [format %.4f [expr {($y0 + $y1) / 2.0}]] \
    [format %.3f [expr {$x1 - $x0}]] [format %.3f [expr {$y1 - $y0}]]]
}
lappend lines [list set outline_pins [lsort -index 0 $pins]]

set output [open $::env(OUTLINE_FILE) w]
puts $output [join $lines \n]
close $output
puts "Outline query: die $die, [llength $pins] pins, written to $::env(OUTLINE_FILE)"

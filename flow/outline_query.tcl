# ==============================================================================
# outline_query.tcl
# Outline and pins of a released layout, for a speed grade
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
set lines {}
lappend lines "# Outline and pins queried from $::env(OUTLINE_SOURCE) by flow/outline_query.tcl"
lappend lines [list set outline_die  [microns [$block getDieArea]]]
lappend lines [list set outline_core [microns [$block getCoreArea]]]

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
  lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
    [format %.4f [expr {($x0 + $x1) / 2.0}]] [format %.4f [expr {($y0 + $y1) / 2.0}]] \
    [format %.3f [expr {$x1 - $x0}]] [format %.3f [expr {$y1 - $y0}]]]
}
lappend lines [list set outline_pins [lsort -index 0 $pins]]

set output [open $::env(OUTLINE_FILE) w]
puts $output [join $lines \n]
close $output
puts "Outline query: die [microns [$block getDieArea]], [llength $pins] pins, written to $::env(OUTLINE_FILE)"

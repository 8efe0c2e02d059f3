# ==============================================================================
# pnr_cts_hook.tcl
# laypnr options and end checks of the clock tree stage
# ==============================================================================

# The tree and its repairs are timed by the tables alone, as placement is;
# crosstalk is read again only on detailed routes.
set_signoff_aim -coupling 1 -share 1

# Tree options. Leaves are built to 50 ps, under the 60 ps clock limit,
# because routed leaf nets behind the lookup clock gates came out slower
# than their estimate (96 ps at one follow_e4 bank).
# A build may build its leaves to a lower transition (CLOCK_TREE_SLEW, ps).
set tree_slew 50
if {[info exists ::env(CLOCK_TREE_SLEW)] && $::env(CLOCK_TREE_SLEW) ne ""} {
  set tree_slew $::env(CLOCK_TREE_SLEW)
}
set ::tool_options(clock_tree_synthesis) [list -max_slew $tree_slew -clone_clock_gates]
set ::tool_options(repair_design)        {-case_ports}

# Setup and hold are reported, not judged, while the RTL still misses timing
check_run {placement power_grid clocked timed}

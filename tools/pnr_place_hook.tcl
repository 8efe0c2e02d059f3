# ==============================================================================
# pnr_place_hook.tcl
# laypnr settings ahead of global placement
# ==============================================================================

# Placed wires are timed by the tables alone, as global routes are. Read
# with crosstalk, estimated wires gave -648 ps where the tables gave -75, and
# the repair built chains of small buffers against it.
set_signoff_aim -coupling 1 -share 1

# scan_en is held by case analysis in both modes; laypnr leaves such ports
# unbuffered unless told (RSZ-9702).
set ::tool_options(repair_design) {-case_ports}

# The stage fails on an illegal cell or macro, an open supply, an unclocked
# register or an untimed endpoint. Setup and hold are reported, not judged,
# until the clock tree is built.
check_run {placement power_grid clocked timed}

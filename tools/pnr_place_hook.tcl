# ==============================================================================
# pnr_place_hook.tcl
# laypnr settings ahead of global placement
# ==============================================================================

# Timing, repairs and reports read as sign-off will
set_signoff_aim

# The stage fails on an illegal cell or macro, an open supply, an unclocked
# register or an untimed endpoint. Setup and hold are reported, not judged,
# until the clock tree is built.
check_run {placement power_grid clocked timed}

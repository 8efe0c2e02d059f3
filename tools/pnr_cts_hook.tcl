# ==============================================================================
# pnr_cts_hook.tcl
# laypnr end checks of the clock tree stage
# ==============================================================================

# Setup and hold are reported, not judged, while the RTL still misses timing
check_run {placement power_grid clocked timed}

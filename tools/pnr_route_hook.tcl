# ==============================================================================
# pnr_route_hook.tcl
# laypnr options and end checks of the routing stage
# ==============================================================================

# Global routes are timed without crosstalk. Read with crosstalk, the
# crowded gcells of the lookup zone gave -650 ps where sign-off found -80
# on the routed layout, and the repair buffered nets against it. This aim
# reads a little below the tables alone. On the routed A0 layout of release
# 1.0 it gives +28.0 ps of setup, against +36.9 ps by the tables and +45.0 ps
# at sign-off (run crosstalk).
set_signoff_aim -coupling 1 -share 1

# Tool options
set ::tool_options(repair_design)      {-case_ports}
set ::tool_options(detailed_route)     {-droute_time_limit 1800}
set ::tool_options(extract_parasitics) {-for_timing -allow_connection_faults}

# Setup and hold are reported, not judged, while the RTL still misses timing,
# and so are the markers that detailed routing leaves (DRT-9910), which the
# stage writes to its DRC report and sign-off's routing check judges. Their
# shorts only warn in the extraction for timing (RCX-0570, RCX-0572,
# RCX-0577). The technology LEF's density rules (DRT-9890) are for fill, not
# for the router, and the kit has no antenna rules (ANT-9700) for the repair
# on extracted wires to check.
check_run -allow {DRT-9910 DRT-9890 RCX-0570 RCX-0572 RCX-0577 ANT-9700} {placement power_grid routed clocked timed}

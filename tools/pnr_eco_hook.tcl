# ==============================================================================
# pnr_eco_hook.tcl
# laypnr settings of the B0 repair
# ==============================================================================

# The repair reads extracted wires by the tables alone, as sign-off does.
# With crosstalk (the default aim, kept in A0's database) the A0 layout of
# release 1.0 reads -94.1 ps of setup where sign-off found +45.0 ps; by the
# tables it reads +36.9 ps (run crosstalk).
set_signoff_aim -plain

set ::tool_options(extract_parasitics) {-for_timing -allow_connection_faults}
set ::tool_options(detailed_route)     {-droute_time_limit 1800}
set ::tool_options(repair_design)      {-case_ports}

# Setup, hold and limits are reported here and judged by sign-off on its own
# extraction. The technology LEF's density rules (DRT-9890) are for fill, not
# for the router, the kit has no antenna rules (ANT-9700), and shorts only warn in the extraction for timing
# (RCX-0570, RCX-0572, RCX-0577).
check_run -allow {ANT-9700 DRT-9890 RCX-0570 RCX-0572 RCX-0577} {placement power_grid routed route_violations clocked timed}

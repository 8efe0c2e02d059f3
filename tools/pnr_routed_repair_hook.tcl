# ==============================================================================
# pnr_routed_repair_hook.tcl
# laypnr repair on extracted wires at the end of routing
# ==============================================================================

# Each round repairs hold and data-net transition on extracted wires,
# routes, extracts again and is taken back if it made timing or limits
# worse. The kit has no antenna rules.
repair_routed_timing \
  -rounds       3 \
  -skip_antennas \
  -hold_margin  $::routed_hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -allow_connection_faults] \
  -design_args  [list -slew_margin $::routed_slew_margin -case_ports] \
  -route_args   [list -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] -droute_time_limit 1800]

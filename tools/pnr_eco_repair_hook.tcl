# ==============================================================================
# pnr_eco_repair_hook.tcl
# laypnr repair of the routed layout for B0
# ==============================================================================

# Each round repairs on extracted wires, routes, extracts again and is taken
# back if it made timing or limits worse. The kit has no antenna rules.
repair_routed_timing \
  -rounds       3 \
  -skip_antennas \
  -hold_margin  $::hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES) -allow_connection_faults] \
  -design_args  [list -slew_margin $::slew_margin -case_ports] \
  -route_args   [list -output_drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt] -droute_time_limit 1800]

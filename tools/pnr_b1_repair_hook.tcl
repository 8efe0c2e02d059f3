# ==============================================================================
# pnr_b1_repair_hook.tcl
# laypnr repair of the B1 ECO on routed B0
# ==============================================================================

repair_routed_timing \
  -rounds        3 \
  -skip_antennas \
  -setup_margin  $::setup_margin \
  -hold_margin   $::hold_margin \
  -extract_args  [list -ext_model_file $::env(RCX_RULES) -allow_connection_faults] \
  -design_args   [list -slew_margin $::slew_margin -case_ports] \
  -route_args    [list -output_drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt] -droute_time_limit 1800]

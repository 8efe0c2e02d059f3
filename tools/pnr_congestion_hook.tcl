# ==============================================================================
# pnr_congestion_hook.tcl
# laypnr routability trial after detailed placement
# ==============================================================================

# A trial route of a copy tells where the placement is crowded, the lookup
# zone in particular, where the buses cross the macros on M6
check_routability -allow_congestion -report_file [file join $::env(REPORTS_DIR) 2_place_congestion.rpt]

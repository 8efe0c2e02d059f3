# ==============================================================================
# pnr_routed_hook.tcl
# laypnr timing aim after detailed routing
# ==============================================================================

# Extracted wires are read with crosstalk again, which sign-off does not do.
# On the A0 layout of release 1.0 this reads setup at -94.1 ps and FF hold at
# -12.0 ps, where sign-off found +45.0 and +7.9 ps and the tables alone give
# +36.9 and +10.3 ps (run crosstalk). The clock-net transitions that the
# stage still repairs differ by 0.33 ps at most between the two, and a run
# with the tables aim sized and moved the same cells. The database keeps
# this aim for the finish stage and the hand-off. A build that sets
# ROUTED_AIM=tables keeps the tables aim instead, so that its reports and
# hand-off views read as sign-off does.
if {[info exists ::env(ROUTED_AIM)] && $::env(ROUTED_AIM) eq "tables"} {
  set_signoff_aim -plain
} else {
  set_signoff_aim
}

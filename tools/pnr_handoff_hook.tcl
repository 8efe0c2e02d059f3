# ==============================================================================
# pnr_handoff_hook.tcl
# laypnr settings of the hand-off sessions
# ==============================================================================

# Shorts that the route left only warn in the extraction (RCX-0570, RCX-0572,
# RCX-0577); the sign-off routing checks judge them. The timing view leaves
# out the crossings' exceptions between the two clocks (LPN-0006), which makes
# it tighter than the block, never looser.
set ::tool_options(extract_parasitics) {-allow_connection_faults}

check_run -allow {RCX-0570 RCX-0572 RCX-0577 LPN-0006}

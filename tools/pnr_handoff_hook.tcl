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

# Every view is timed by the tables, as sign-off times the layout. A0's
# database keeps the crosstalk aim of its route stage (run crosstalk), under
# which its release 1.1 views of run release-6 read up to 269 ps more
# clock-to-output (scan_out[7]), 183 ps more setup (core_rst_n) and 62 ps
# other hold than views by the tables. B0's and the grade's databases keep
# the tables aim already.
set_signoff_aim -plain

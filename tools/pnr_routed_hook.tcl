# ==============================================================================
# pnr_routed_hook.tcl
# laypnr timing aim after detailed routing
# ==============================================================================

# Extracted wires are read with crosstalk again, which matched sign-off
set_signoff_aim

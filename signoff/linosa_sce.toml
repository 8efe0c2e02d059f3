# ==============================================================================
# linosa_sce.toml
# Sign-off configuration of linosa_sce, A0 stepping
# ==============================================================================

include = ["signoff/linosa_sce.limits.toml", "signoff/linosa_sce.common.toml", "signoff/linosa_sce.power.toml"]
design  = "design.json"

[files]
synth = "build/fe/synth/linosa_sce.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]


# ==============================================================================
# linosa_sce_5600.toml
# Sign-off configuration of the 5600 speed grade
# ==============================================================================

include = ["signoff/linosa_sce_5600.limits.toml", "signoff/linosa_sce.common.toml", "signoff/linosa_sce.power.toml"]
design  = "design.json"

# The grade is the frozen RTL implemented again at 714 ps, so its layout is
# compared with the same RTL as A0's
[files]
synth = "build/g5600/fe/synth/linosa_sce.v"
def   = "build/g5600/pnr/final.def"
gds   = "build/g5600/pnr/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# A0's constraints with the grade's core_clk period, then the B0 limits (10 ps
# hold uncertainty, 90 ps data transition)
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/b0.sdc"]
vars = { CORE_PERIOD = "714" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/b0.sdc"]

# ------------------------------------------------------------------------------
# Frozen parts
# ------------------------------------------------------------------------------
# Macros, cells, clock trees and scan chains are the grade's own
[frozen]
start  = "build/pnr/final.def"
keep   = ["outline", "pins", "pin_order", "ports"]
reason = "the grade drops into A0's slot on the die, so the top keeps A0's outline, pin positions, pin order and port list"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# The workload runs core_clk at the grade's period
[power]
workload = "test=workload +period_ns=0.714"

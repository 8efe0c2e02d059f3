# ==============================================================================
# linosa_sce_b0.toml
# Sign-off configuration of linosa_sce, B0 stepping
# ==============================================================================

include = ["signoff/linosa_sce.limits.toml", "signoff/linosa_sce.common.toml", "signoff/linosa_sce.power.toml"]
design  = "design.json"

# B0 is A0's layout after the repair for the B0 limits. Its function is A0's,
# so both netlists are compared with A0's synthesized netlist.
[files]
synth = "build/fe/synth/linosa_sce.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The B0 limits (hold uncertainty 10 ps, data transition 90 ps) follow A0's
# constraints in every mode.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/b0.sdc"]

# ------------------------------------------------------------------------------
# Frozen parts
# ------------------------------------------------------------------------------
[frozen]
start  = "build/pnr/final.def"
keep   = ["outline", "pins", "pin_order", "ports", "clock_tree", "logic"]
reason = "B0 is a repair of the signed-off A0 layout, whose outline, pins, macros, clock trees and function the top has already taken"

# ------------------------------------------------------------------------------
# Repair size
# ------------------------------------------------------------------------------
# The repair may add, size, move or remove at most 5% of A0's instances. The
# base is A0's 46,430 instances without fillers (macros, taps and the clock
# trees included), as the repair stage counts them. No figure of the run
# gives the start DEF's count, so the base stands here as a number. Where A0
# is built anew with another count, the number is renewed from the base line
# of the repair stage's eco_size.rpt. Until then `make eco_base`, one of B0's
# own checks, fails.
[[goal]]
figure = "eco_share"
value  = "(cells_added + cells_resized + cells_moved + cells_removed) / 46430"
max    = 0.05

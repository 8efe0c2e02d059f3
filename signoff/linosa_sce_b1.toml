# ==============================================================================
# linosa_sce_b1.toml
# Sign-off configuration of linosa_sce, revision B1
# ==============================================================================

include = ["signoff/linosa_sce_b1.limits.toml", "signoff/linosa_sce.common.toml", "signoff/linosa_sce.power.toml"]

# B1 adds the ESCAPES counter to B0 by a functional ECO on B0's routed layout.
# Its RTL, reference model and bench are the released ones with the patches of
# eco/b1/ applied (make b1_sources), and its layout is compared with the
# patched RTL and with that RTL's synthesized netlist.
design = "designs/linosa_sce_b1.json"

[files]
synth = "build/b1/synth/linosa_sce.v"
def   = "build/b1/eco/final.def"
gds   = "build/b1/eco/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# B0's constraints: A0's, then the B0 limits (hold uncertainty 10 ps, data
# transition 90 ps)
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/b0.sdc"]

# ------------------------------------------------------------------------------
# Frozen parts
# ------------------------------------------------------------------------------
# Outline, pins, pin order and ports are B0's. The clock tree keeps B0's cells,
# places and sinks; only the ECO's new flip-flops join it as sinks.
[frozen]
start  = "build/eco/final.def"
keep   = ["outline", "pins", "pin_order", "ports", "clock_tree"]
reason = "B1 is a functional ECO on the signed-off B0 layout, whose outline, pins, macros and clock trees the top has already taken"
# The new flip-flops of the ESCAPES counter and its select, which join B0's
# trees as sinks on leaf nets of their own clocks
except = [
  "u_reg_core.g_count[4].*",
  "u_reg_core.escape_step*",
  "u_reg_core.counter[2]$_DFF_P_",
  "u_reg_port.core_counter[2]$_SDFF_PP0_",
]

# ------------------------------------------------------------------------------
# ECO size
# ------------------------------------------------------------------------------
# The ECO may add, size, move or remove at most 5% of B0's instances. The base
# is B0's 46,651 instances without fillers (A0's 46,430 and B0's 221 added),
# as the B1 stage counts them from B0's DEF; `make b1_eco_base`, one of B1's
# own checks, fails when the stage's base line differs.
[[goal]]
figure = "eco_share"
value  = "(cells_added + cells_resized + cells_moved + cells_removed) / 46651"
max    = 0.05

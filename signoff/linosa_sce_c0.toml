# ==============================================================================
# linosa_sce_c0.toml
# Sign-off configuration of linosa_sce, revision C0
# ==============================================================================

include = ["signoff/linosa_sce_c0.limits.toml", "signoff/linosa_sce.common.toml", "signoff/linosa_sce.power.toml"]

# C0 is B1 with spare-cell groups and a metal-programmable low byte of ID,
# added by an ECO on B1's routed layout. Its RTL, reference model and bench
# are B1's patched copies with the patches of eco/c0/ applied on top
# (make c0_sources).
design = "designs/linosa_sce_c0.json"

[files]
synth = "build/c0/synth/linosa_sce.v"
def   = "build/c0/eco/final.def"
gds   = "build/c0/eco/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# B0's constraints: A0's, then the B0 limits
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/b0.sdc"]

# ------------------------------------------------------------------------------
# Frozen parts
# ------------------------------------------------------------------------------
# Outline, pins, pin order and ports are B1's, and no cell of B1 moves. The
# clock tree keeps B1's cells, places and sinks, with the spare flip-flops
# as the only new sinks. The table takes one reason and one exception list
# for everything that it keeps.
[frozen]
start  = "build/b1/eco/final.def"
keep   = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
reason = "C0 is an ECO on the signed-off B1 layout, whose outline, pins, cells and clock trees stay as they are; the spare groups take filler space, and each spare flip-flop joins a leaf net of its clock so that a later metal-only change can use it without touching the tree"
# The spare flip-flops, new sinks on leaf nets of their clocks. Fillers
# that give way to the spares need no entry, because the placement item
# leaves fillers out, and an entry that matches no change fails.
except = ["g_spare[*].u_group.g_flop.u_flop"]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Spare cells, with their inputs tied low and their outputs open, are not
# among the structure check's items, so no [[allow]] entry names them.

# ------------------------------------------------------------------------------
# ECO size
# ------------------------------------------------------------------------------
# The ECO may add, size, move or remove at most 5% of B1's instances. The
# base is B1's 47,158 instances without fillers, as counted from B1's DEF;
# `make eco_base`, one of C0's own checks, fails when it differs. Spare cells
# serve later changes and not the function, so the cells of the spare
# groups are taken off the count that the figures give: 498, in 36 groups of
# 14 cells, 6 of them without a flip-flop. `make spare_distance`, another of
# C0's own checks, fails when the layout holds another number of spare
# cells.
[[goal]]
figure = "eco_share"
value  = "(cells_added + cells_resized + cells_moved + cells_removed - 498) / 47158"
max    = 0.05

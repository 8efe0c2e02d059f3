# ==============================================================================
# linosa_sce_c1.toml
# Sign-off configuration of linosa_sce, revision C1
# ==============================================================================

include = ["signoff/linosa_sce_c1.limits.toml", "signoff/linosa_sce.common.toml", "signoff/linosa_sce.power.toml"]

# C1 is a metal-only change on C0: counter reads during a core reset return
# 0, and ID reads 0x5CE00102. Its RTL, reference model and bench are C0's
# patched copies with the patches of eco/c1/ applied on top (make
# c1_sources).
design = "designs/linosa_sce_c1.json"

[files]
synth = "build/c1/synth/linosa_sce.v"
def   = "build/c1/eco/final.def"
gds   = "build/c1/eco/final.gds"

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
# Outline, pins, pin order, ports and clock tree are C0's. Base layers hold
# the same cells in the same places, fill included, so only the signal
# routing layers differ.
[frozen]
start  = "build/c0/eco/final.def"
keep   = ["outline", "pins", "pin_order", "ports", "clock_tree", "base_layers"]
reason = "C1 is a metal-only change on the C0 layout: it takes spare cells that C0 placed and changes wires alone, so C0's base-layer masks, outline, pins and clock trees serve it"

# ------------------------------------------------------------------------------
# ECO size
# ------------------------------------------------------------------------------
# Nothing is added, removed, resized or moved. These figures leave fillers
# out, and base_layers holds them in place.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

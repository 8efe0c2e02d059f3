# ==============================================================================
# linosa_sce_d0.toml
# Sign-off configuration of linosa_sce, revision D0
# ==============================================================================

include = ["signoff/linosa_sce_d0.limits.toml", "signoff/linosa_sce.common.toml", "signoff/linosa_sce.power.toml"]

# D0 is C1's function with the clock of each macro gated by its access, laid
# out again in A0's outline (the architecture plan, section 15). Its RTL,
# reference model and bench are C1's patched copies with the patches of
# eco/d0/ applied on top (make d0_sources).
design = "designs/linosa_sce_d0.json"

# D0's layout is the ECO's on its routed layout. The folder is a variable,
# so that the idle check's probe can give a copy whose macro gates are held
# open (make d0_idle_power_probe).
[vars]
layout = "build/d0/eco"

[files]
synth = "build/d0/synth/linosa_sce.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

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
# Outline, pin positions, cells and clock trees are D0's own
[frozen]
start  = "build/pnr/final.def"
keep   = ["pin_order", "ports"]
reason = "D0 takes A0's slot on the eight-instance die, so the neighbours' wiring needs A0's port list and pin order; its outline and pin places are queried from A0's floorplan, which the project's own pin check holds"

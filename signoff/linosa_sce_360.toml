# ==============================================================================
# linosa_sce_360.toml
# Sign-off configuration of the derivative 360
# ==============================================================================

include = ["signoff/linosa_sce_360.limits.toml", "signoff/linosa_sce.common.toml", "signoff/linosa_sce_360.power.toml"]

# The derivative is C1's function laid out again in a 4:1 slot of A0's
# height (the architecture plan, section 14). Its RTL, reference model and
# bench are C1's patched copies (make c1_sources), and its netlist is C1's
# patched synthesis.
design = "designs/linosa_sce_c1.json"

[files]
synth = "build/c1/synth/linosa_sce.v"
def   = "build/d360/pnr/final.def"
gds   = "build/d360/pnr/final.gds"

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
# Outline, pin positions, cells and clock trees are the derivative's own
[frozen]
start  = "build/pnr/final.def"
keep   = ["pin_order", "ports"]
reason = "the derivative takes a slot of A0's height on a die of sixteen instances, so the neighbours' wiring on both short edges needs A0's port list and pin order; its outline is shorter and its east pins move to the new east edge at A0's y, which the project's own pin check holds"

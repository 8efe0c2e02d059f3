# ==============================================================================
# d360_checks.tcl
# Floorplan check targets of the derivative 360
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set aspect_target 4.0

# Cells with scan flops and taps plus macros over the core: the plan's
# estimate was about 61%, and the floorplan of run d360-1 gives 60.47%
set utilization_target 60.5
set utilization_margin 1.0

# ------------------------------------------------------------------------------
# Lookup pairs
# ------------------------------------------------------------------------------
# A0's geometry exactly
set lookup_channel {15.0 15.0}
set lookup_gap     {6.0 6.0}

# ------------------------------------------------------------------------------
# Zones
# ------------------------------------------------------------------------------
# Macro edges in um of core x. The lookup zone stands 0.833 um west of the
# plan's 32 to 243.8 um, where the floorplan puts it so that every lookup
# macro meets the supply straps as on A0.
set macro_zones {
  fakeram_256x128 {31.167 242.967}
  fakeram_256x64  {290.0  357.5}
  fakeram7_256x32 {290.0  357.5}
}

# ------------------------------------------------------------------------------
# Buffer stack and length store
# ------------------------------------------------------------------------------
set buffer_stack_master  fakeram_256x64
set buffer_stack_channel 8.0
set length_store_master  fakeram7_256x32
set length_store_reach   15.0

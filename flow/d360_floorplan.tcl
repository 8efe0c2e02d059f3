# ==============================================================================
# d360_floorplan.tcl
# Floorplan targets of the derivative 360
# ==============================================================================

# The outline file gives the 359.64 x 89.91 um die and A0's pins. Zone edges
# are in um of the derivative's 357.48 um core, so the reference is that
# width and the scale is 1.
set zone_reference    357.48
set zone_lookup_start 31.167
set zone_lookup_end   242.967
set zone_buffer_start 290.0

# The lookup zone is the plan's 32 to 243.8 um moved 0.833 um west, so that
# the pairs stand exactly 21.6 um west of A0's (two M7 pitches, four M5
# pitches). Each macro then meets the supply straps as on A0; at 32 um one
# M5 strap fell on a macro's edge and lost its vias to the macro's pins.

# A0's lookup geometry: 15 um channels and 6 um gaps. The zone is 211.8 um,
# so the gap formula gives 6.01 and the upper bound holds it at A0's 6.
set lookup_channel 15.0
set lookup_gap_min 6.0
set lookup_gap_max 6.0

# Both ping-pong pairs face one 8 um channel, one pair flush south and one
# flush north, so the buffer column is 41.44 um long
set buffer_arrangement stack
set buffer_channel     8.0

# ==============================================================================
# pdn.tcl
# Power grid from M1 rails to M7 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# M5 and M7 run north-south, M6 east-west. M6 is the only east-west layer
# over the lookup macros, whose obstructions cover M1 to M4, and the buses
# that cross them left shorts there with the M6 pair on a 5.4 um pitch. On
# 10.8 um the pair (2 x 0.288 um) takes about 12 of 169 tracks, near 7%; M5
# and M7 still meet it at every M7 strap. The M7 straps are the block's supply
# pins; M8 and M9 are left to the top.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.672 -pitch 10.8 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between the M6 and M7 straps otherwise stand 34 nm apart, under the
# 45 nm that the V6 spacing rule asks.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------------------
# The macros' supply pins run east-west on M4; the M5 straps cross them.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.0 0.54 1.0 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ==============================================================================
# c1.mk
# Revision C1: metal-only change of the counter reads
# ==============================================================================

# C1 changes the counter reads during a core reset and the ID on C0's layout,
# so its patches go on top of B1's and C0's
$(eval $(call revision_sources,c1,C1,eco/b1 eco/c0 eco/c1))

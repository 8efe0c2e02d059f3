# ==============================================================================
# c0.mk
# Revision C0: spare cells and metal-programmable ID bits
# ==============================================================================

# C0 is B1 with spare-cell groups and the low byte of ID on tie cells, so its
# patches go on top of B1's
$(eval $(call revision_sources,c0,C0,eco/b1 eco/c0))

# ==============================================================================
# c0.mk
# Revision C0: spare cells and metal-programmable ID bits
# ==============================================================================

# C0 is B1 with spare-cell groups and the low byte of ID on tie cells, so its
# patches go on top of B1's
$(eval $(call revision_sources,c0,C0,eco/b1 eco/c0))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# C0's layout with the spare groups in blue and the other added cells in red
C0_PICTURE := $(C0_DIR)/eco/reports/c0_eco.png

$(C0_PICTURE): $(C0_DIR)/eco/final.def $(B1_DIR)/eco/final.def flow/eco_picture.py
	@klayout -zz -rd layout_def=$(C0_DIR)/eco/final.def -rd start_def=$(B1_DIR)/eco/final.def \
	  -rd lef_files="$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(strip $(PNR_LEFS))" \
	  -rd picture=$@ -rd picture_width=1200 -rd mark_cells='^g_spare' -r flow/eco_picture.py

.PHONY: c0_picture
c0_picture: $(C0_PICTURE)

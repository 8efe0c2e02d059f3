# ==============================================================================
# c1.mk
# Revision C1: metal-only change of the counter reads
# ==============================================================================

# C1 changes the counter reads during a core reset and the ID on C0's layout,
# so its patches go on top of B1's and C0's
$(eval $(call revision_sources,c1,C1,eco/b1 eco/c0 eco/c1))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# The register port of C1's layout, with the spares and ID tie cells that the
# change uses in blue and the nets that it routed again in magenta
C1_PICTURE := $(C1_DIR)/eco/reports/c1_eco.png

$(C1_PICTURE): $(C1_DIR)/eco/final.def $(C0_DIR)/eco/final.def flow/eco_picture.py
	@klayout -zz -rd layout_def=$(C1_DIR)/eco/final.def -rd start_def=$(C0_DIR)/eco/final.def \
	  -rd lef_files="$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(strip $(PNR_LEFS))" \
	  -rd mark_cells="$$(sed -n 's/^spares used: //p' $(C1_DIR)/eco/reports/c1_change.rpt | sed 's/\\//g; s/\[/\\[/g; s/\]/\\]/g; s/, /$$|^/g; s/^/^/; s/$$/$$/')|g_id\\[[01]\\]" \
	  -rd mark_nets="$$(sed -n 's/^  \([^ ]*\).*/\1/p' $(C1_DIR)/eco/reports/c1_change.rpt)" \
	  -rd window="20 22 75 50" -rd picture=$@ -rd picture_width=1200 -r flow/eco_picture.py

.PHONY: c1_picture
c1_picture: $(C1_PICTURE)

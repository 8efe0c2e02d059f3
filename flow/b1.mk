# ==============================================================================
# b1.mk
# Revision B1: the patched sources, copied from the released ones
# ==============================================================================

# Revision B1 adds the ESCAPES counter. Its RTL, reference model and bench are
# the released files with the patches of eco/b1/ applied, in a copy under
# build/b1/, so that rtl/, model/ and tb/ stay as released for A0, B0 and the
# grade. designs/linosa_sce_b1.json names the copy.
B1_DIR        := build/b1
B1_PATCHES    := $(sort $(wildcard eco/b1/*.patch))
B1_DESIGN     := designs/linosa_sce_b1.json
B1_SRC_DIRS   := rtl tb model
B1_SRC_FILES  := $(sort $(foreach dir,$(B1_SRC_DIRS),$(wildcard $(dir)/*)))
B1_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(B1_DESIGN)"))["files"]))' 2>/dev/null)

$(B1_DIR)/src.sum: FORCE
	$(call write_sum,$(B1_SRC_FILES) $(B1_PATCHES),b1 sources)

# Each patch must apply exactly, with no offset or fuzz
$(B1_DIR)/src/applied: $(B1_DIR)/src.sum
	@rm -rf $(addprefix $(B1_DIR)/,$(B1_SRC_DIRS)) $(@D)
	@mkdir -p $(@D)
	@cp -r $(B1_SRC_DIRS) $(B1_DIR)/
	@for patch in $(B1_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(B1_DIR) < $$patch > $(@D)/patch.log 2>&1 \
	    || { cat $(@D)/patch.log; echo "b1: $$patch does not apply"; exit 1; }; \
	  if grep -q "offset\|fuzz" $(@D)/patch.log; then cat $(@D)/patch.log; echo "b1: $$patch applies only inexactly"; exit 1; fi; \
	done
	@echo "b1: $(words $(B1_PATCHES)) patches applied in $(B1_DIR)"
	@touch $@

.PHONY: b1_sources
b1_sources: $(B1_DIR)/src/applied

CLEAN_DIRS += $(B1_DIR)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# A0's script, settings and cells (RVT and LVT, as B0), on the patched RTL
B1_SYNTH_DIR     := $(B1_DIR)/synth
B1_SYNTH_NETLIST := $(B1_SYNTH_DIR)/linosa_sce.v

.PHONY: b1_synth
b1_synth: $(B1_DIR)/src/applied
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(B1_SYNTH_DIR) RTL_FILES="$(B1_RTL_FILES)"

# ------------------------------------------------------------------------------
# Graft list
# ------------------------------------------------------------------------------
# New registers of the patched synthesis and their fan-in cones, against B0's
# routed netlist
B1_PATCH_DIR := $(B1_DIR)/patch
B1_GRAFT     := $(B1_PATCH_DIR)/graft.tcl
B1_LEFS      := $(foreach vt,R L,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

$(B1_PATCH_DIR)/inputs.sum: FORCE b1_synth $(ECO_NETLIST)
	$(call write_sum,scripts/b1_graft.py $(B1_SYNTH_NETLIST) $(ECO_NETLIST) $(B1_LEFS),graft)

$(B1_GRAFT): $(B1_PATCH_DIR)/inputs.sum
	@python3 scripts/b1_graft.py --synth $(B1_SYNTH_NETLIST) --base $(ECO_NETLIST) \
	  $(addprefix --lef ,$(B1_LEFS)) --out $@ --report $(B1_PATCH_DIR)/cones.rpt
	@cat $(B1_PATCH_DIR)/cones.rpt

.PHONY: b1_graft
b1_graft: $(B1_GRAFT)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# B1's layout with the cells that the ECO added, sized or moved marked
B1_PICTURE := $(B1_DIR)/eco/reports/b1_eco.png

$(B1_PICTURE): $(B1_DIR)/eco/final.def $(ECO_DEF) flow/eco_picture.py
	@klayout -zz -rd layout_def=$(B1_DIR)/eco/final.def -rd start_def=$(ECO_DEF) \
	  -rd lef_files="$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(strip $(PNR_LEFS))" \
	  -rd picture=$@ -rd picture_width=1200 -r flow/eco_picture.py

.PHONY: b1_picture
b1_picture: $(B1_PICTURE)

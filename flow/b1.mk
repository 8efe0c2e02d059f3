# ==============================================================================
# b1.mk
# Patched sources of the later revisions, and B1's graft
# ==============================================================================

# ------------------------------------------------------------------------------
# Patched sources and their synthesis
# ------------------------------------------------------------------------------
# A revision after B0 is the released rtl/, model/ and bench with the patches
# of its own eco/ folder applied on top of those of the revisions before it, in
# a copy under build/, so that rtl/, model/ and tb/ stay as released for A0,
# B0 and the grade. designs/linosa_sce_REVISION.json names the copy, and the
# copy is synthesized with A0's script, settings and cells (RVT and LVT, as
# B0). The arguments are the revision (b1), its variable prefix (B1) and its
# patch folders in the order of application. C0 and C1 call it from their own
# files, which the Makefile includes after this one in sorted order.
REVISION_SRC_DIRS  := rtl tb model
REVISION_SRC_FILES := $(sort $(foreach dir,$(REVISION_SRC_DIRS),$(wildcard $(dir)/*)))

define revision_sources
$(2)_DIR           := build/$(1)
$(2)_PATCHES       := $$(foreach folder,$(3),$$(sort $$(wildcard $$(folder)/*.patch)))
$(2)_DESIGN        := designs/linosa_sce_$(1).json
$(2)_SRC_DIRS      := $$(REVISION_SRC_DIRS)
$(2)_SRC_FILES     := $$(REVISION_SRC_FILES)
$(2)_RTL_FILES      = $$(shell python3 -c 'import json; print(" ".join(json.load(open("$$($(2)_DESIGN)"))["files"]))' 2>/dev/null)
$(2)_SYNTH_DIR     := build/$(1)/synth
$(2)_SYNTH_NETLIST := build/$(1)/synth/linosa_sce.v

$$($(2)_DIR)/src.sum: FORCE
	$$(call write_sum,$$($(2)_SRC_FILES) $$($(2)_PATCHES),$(1) sources)

# Each patch must apply exactly, with no offset or fuzz
$$($(2)_DIR)/src/applied: $$($(2)_DIR)/src.sum
	@rm -rf $$(addprefix $$($(2)_DIR)/,$$($(2)_SRC_DIRS)) $$(@D)
	@mkdir -p $$(@D)
	@cp -r $$($(2)_SRC_DIRS) $$($(2)_DIR)/
	@for patch in $$($(2)_PATCHES); do \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $$($(2)_DIR) < $$$$patch > $$(@D)/patch.log 2>&1 \
	    || { cat $$(@D)/patch.log; echo "$(1): $$$$patch does not apply"; exit 1; }; \
	  if grep -q "offset\|fuzz" $$(@D)/patch.log; then cat $$(@D)/patch.log; echo "$(1): $$$$patch applies only inexactly"; exit 1; fi; \
	done
	@echo "$(1): $$(words $$($(2)_PATCHES)) patches applied in $$($(2)_DIR)"
	@touch $$@

.PHONY: $(1)_sources $(1)_synth
$(1)_sources: $$($(2)_DIR)/src/applied

$(1)_synth: $$($(2)_DIR)/src/applied
	@$$(MAKE) --no-print-directory synth SYNTH_DIR=$$($(2)_SYNTH_DIR) RTL_FILES="$$($(2)_RTL_FILES)"

CLEAN_DIRS += $$($(2)_DIR)
endef

# ------------------------------------------------------------------------------
# Revision B1
# ------------------------------------------------------------------------------
# B1 adds the ESCAPES counter
$(eval $(call revision_sources,b1,B1,eco/b1))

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

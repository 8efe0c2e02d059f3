# ==============================================================================
# eco_equiv.mk
# eqcheck proofs of the B1, C0 and C1 ECOs, the derivative and D0
# ==============================================================================

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
# Two proofs for each revision, with scan_en held at 0 and the scan outputs
# taken off: the patched synthesis against the patched RTL, as A0's proof in
# synth.mk, and the routed netlist against the patched synthesis, register
# by register. Together they prove the routed netlist equal to the patched
# RTL. A single proof of the routed netlist against the RTL ends undecided,
# since the synthesis hints name the registers of the older cones as the
# revision's synthesis built them, not as the layout's first synthesis did.

# $(1) eqcheck job file, $(2) run folder
define eco_equiv_job
	@sed -e "s|@LIBERTY@|$$(echo $(strip $(EQUIV_LIBS)) | sed 's/ /, /g')|" -e "s|@THREADS@|$(THREADS)|" \
	  $(1) > $(2)/job.yaml
	@cd "$$(realpath $(2))" && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -ho "Verdict: [^(]*" $(2)/run.log
endef

# Rules of one revision, whose make variables start with $(1) (B1): its
# routed netlist $(1)_NETLIST, synthesized netlist $(1)_SYNTH_NETLIST, RTL
# files $(1)_RTL_FILES and design description $(1)_DESIGN. The proofs run in
# build/$(2)/equiv, and equiv_$(2) is the target.
define eco_equiv_rules
$(1)_EQUIV_DIR := build/$(2)/equiv

$$($(1)_EQUIV_DIR)/inputs.sum: $$($(1)_NETLIST) $(2)_synth FORCE
	@test -n "$$($(1)_NETLIST)" || { echo "equiv_$(2): the layout rules name no routed netlist"; exit 1; }
	@test -n "$$($(1)_RTL_FILES)" || { echo "equiv_$(2): $$($(1)_DESIGN) lists no RTL files"; exit 1; }
	@test -r "$$($(1)_SYNTH_NETLIST)" || { echo "equiv_$(2): $$($(1)_SYNTH_NETLIST) cannot be read"; exit 1; }
	$$(call write_sum,$$($(1)_NETLIST) $$($(1)_RTL_FILES) $$($(1)_SYNTH_NETLIST) tools/equiv.yaml tools/equiv_eco.yaml tools/drop_output.py $$(EQUIV_LIBS),$$(shell eqcheck --version) $$(shell gatesyn --version))

$$($(1)_EQUIV_DIR)/passed: $$($(1)_EQUIV_DIR)/inputs.sum
	@rm -rf $$($(1)_EQUIV_DIR)/rtl $$($(1)_EQUIV_DIR)/layout $$@
	@mkdir -p $$($(1)_EQUIV_DIR)/rtl/in $$($(1)_EQUIV_DIR)/layout/in
	@echo "equivalence: eqcheck of $$($(1)_SYNTH_NETLIST) against the patched RTL, log in $$($(1)_EQUIV_DIR)/rtl/run.log"
	@gatesyn ref --top linosa_sce $$(addprefix --lib ,$$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $$($(1)_EQUIV_DIR)/rtl/in/ref.findings -o $$($(1)_EQUIV_DIR)/rtl/in/ref.v $$($(1)_RTL_FILES) \
	  > $$($(1)_EQUIV_DIR)/rtl/ref.log 2>&1 || { tail -20 $$($(1)_EQUIV_DIR)/rtl/ref.log; exit 1; }
	@python3 tools/drop_output.py scan_out $$($(1)_SYNTH_NETLIST) $$($(1)_EQUIV_DIR)/rtl/in/net.v
	@cp -r $$(dir $$($(1)_SYNTH_NETLIST))stages $$($(1)_EQUIV_DIR)/rtl/in/stages
	$$(call eco_equiv_job,tools/equiv.yaml,$$($(1)_EQUIV_DIR)/rtl)
	@echo "equivalence: eqcheck of $$($(1)_NETLIST) against $$($(1)_SYNTH_NETLIST), log in $$($(1)_EQUIV_DIR)/layout/run.log"
	@python3 tools/drop_output.py scan_out $$($(1)_SYNTH_NETLIST) $$($(1)_EQUIV_DIR)/layout/in/synth.v
	@python3 tools/drop_output.py scan_out $$($(1)_NETLIST) $$($(1)_EQUIV_DIR)/layout/in/layout.v
	$$(call eco_equiv_job,tools/equiv_eco.yaml,$$($(1)_EQUIV_DIR)/layout)
	@echo "$$($(1)_NETLIST)" > $$@

.PHONY: equiv_$(2)
equiv_$(2): $$($(1)_EQUIV_DIR)/passed
endef

$(eval $(call eco_equiv_rules,B1,b1))
$(eval $(call eco_equiv_rules,C0,c0))
$(eval $(call eco_equiv_rules,C1,c1))
$(eval $(call eco_equiv_rules,D360,d360))
$(eval $(call eco_equiv_rules,D0,d0))

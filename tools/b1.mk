# ==============================================================================
# b1.mk
# B1 functional ECO run by laypnr on the routed B0 layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs and outputs
# ------------------------------------------------------------------------------
B1_ECO_DIR  ?= build/b1/eco
B1_START     = $(ECO_DIR)/final.odb
B1_DEF       = $(B1_ECO_DIR)/final.def
B1_GDS       = $(B1_ECO_DIR)/final.gds
B1_NETLIST   = $(B1_ECO_DIR)/final.v
B1_CHAINS    = $(B1_ECO_DIR)/scan_chains.txt

B1_INPUTS = flow/common.tcl flow/eco_lib.tcl flow/b1_eco.tcl tools/pnr_eco_hook.tcl tools/pnr_b1_repair_hook.tcl tools/pnr_gds_hook.tcl \
            $(B1_START) $(PNR_DIR)/scan_chains.txt $(B1_GRAFT) $(ECO_SDC_FILES) $(PNR_GDS_FILES) \
            $(PNR_PLATFORM)/KLayout/asap7.lyt

B1_RUN = $(call PNR_RUN_WITH,RESULTS_DIR=$(B1_ECO_DIR) REPORTS_DIR=$(B1_ECO_DIR)/reports \
  B1_START=$(B1_START) B1_START_CHAINS=$(PNR_DIR)/scan_chains.txt B1_GRAFT=$(B1_GRAFT) B1_CHAINS=$(B1_CHAINS) \
  ECO_SDC_FILES="$(ECO_SDC_FILES)" PRE_ECO_TCL=tools/pnr_eco_hook.tcl ECO_REPAIR_TCL=tools/pnr_b1_repair_hook.tcl \
  FINAL_DEF=$(B1_DEF) FINAL_GDS=$(B1_GDS)) -threads $(ROUTE_THREADS)

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------
$(B1_ECO_DIR)/eco.hash: pnr_force $(B1_START) $(B1_GRAFT)
	$(call pnr_stamp,$(B1_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS))

$(B1_ECO_DIR)/final.odb: $(B1_ECO_DIR)/eco.hash
	@mkdir -p $(B1_ECO_DIR)/reports $(B1_ECO_DIR)/logs
	@rm -f $@ $(B1_DEF) $(B1_GDS) $(B1_NETLIST) $(B1_CHAINS)
	@echo "b1: $(PNR_TOOL) flow/b1_eco.tcl, log in $(B1_ECO_DIR)/logs/b1_eco.log"
	@$(B1_RUN) -log $(B1_ECO_DIR)/logs/b1_eco.log flow/b1_eco.tcl > /dev/null \
	  || { tail -n 20 $(B1_ECO_DIR)/logs/b1_eco.log; exit 1; }

$(B1_DEF) $(B1_GDS) $(B1_NETLIST) $(B1_CHAINS): $(B1_ECO_DIR)/final.odb

.PHONY: b1
b1: $(B1_ECO_DIR)/final.odb

CLEAN_DIRS += $(B1_ECO_DIR)

# ------------------------------------------------------------------------------
# Equivalence of B1 with the patched RTL
# ------------------------------------------------------------------------------
# Two proofs, with scan_en held at 0 and the scan outputs taken off: the
# patched synthesis against the patched RTL, as A0's proof in synth.mk, and
# B1's routed netlist against the patched synthesis, register by register.
# Together they prove the routed netlist equal to the patched RTL. A single
# proof of the routed netlist against the RTL ends undecided, since the
# synthesis hints name the registers of B0's cones as the B1 synthesis built
# them, not as A0's did.
B1_EQUIV_DIR := build/b1/equiv

$(B1_EQUIV_DIR)/inputs.sum: $(B1_NETLIST) FORCE
	@test -n "$(B1_RTL_FILES)" || { echo "$(B1_DESIGN) lists no RTL files"; exit 1; }
	$(call write_sum,$(B1_NETLIST) $(B1_RTL_FILES) $(B1_SYNTH_NETLIST) tools/equiv.yaml tools/equiv_b1.yaml tools/drop_output.py $(EQUIV_LIBS),$(shell eqcheck --version) $(shell gatesyn --version))

define b1_equiv_job
	@sed -e "s|@LIBERTY@|$$(echo $(strip $(EQUIV_LIBS)) | sed 's/ /, /g')|" -e "s|@THREADS@|$(THREADS)|" \
	  $(1) > $(B1_EQUIV_DIR)/$(2)/job.yaml
	@cd "$$(realpath $(B1_EQUIV_DIR)/$(2))" && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -ho "Verdict: [^(]*" $(B1_EQUIV_DIR)/$(2)/run.log
endef

$(B1_EQUIV_DIR)/passed: $(B1_EQUIV_DIR)/inputs.sum
	@rm -rf $(B1_EQUIV_DIR)/rtl $(B1_EQUIV_DIR)/layout $@
	@mkdir -p $(B1_EQUIV_DIR)/rtl/in $(B1_EQUIV_DIR)/layout/in
	@echo "equivalence: eqcheck of $(B1_SYNTH_NETLIST) against the patched RTL, log in $(B1_EQUIV_DIR)/rtl/run.log"
	@gatesyn ref --top linosa_sce $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(B1_EQUIV_DIR)/rtl/in/ref.findings -o $(B1_EQUIV_DIR)/rtl/in/ref.v $(B1_RTL_FILES) \
	  > $(B1_EQUIV_DIR)/rtl/ref.log 2>&1 || { tail -20 $(B1_EQUIV_DIR)/rtl/ref.log; exit 1; }
	@python3 tools/drop_output.py scan_out $(B1_SYNTH_NETLIST) $(B1_EQUIV_DIR)/rtl/in/net.v
	@cp -r $(B1_SYNTH_DIR)/stages $(B1_EQUIV_DIR)/rtl/in/stages
	$(call b1_equiv_job,tools/equiv.yaml,rtl)
	@echo "equivalence: eqcheck of $(B1_NETLIST) against $(B1_SYNTH_NETLIST), log in $(B1_EQUIV_DIR)/layout/run.log"
	@python3 tools/drop_output.py scan_out $(B1_SYNTH_NETLIST) $(B1_EQUIV_DIR)/layout/in/synth.v
	@python3 tools/drop_output.py scan_out $(B1_NETLIST) $(B1_EQUIV_DIR)/layout/in/b1.v
	$(call b1_equiv_job,tools/equiv_b1.yaml,layout)
	@echo "$(B1_NETLIST)" > $@

.PHONY: equiv_b1
equiv_b1: $(B1_EQUIV_DIR)/passed

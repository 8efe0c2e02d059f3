# ==============================================================================
# c0_eco.mk
# C0 spare-cell ECO run by laypnr on the routed B1 layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs and outputs
# ------------------------------------------------------------------------------
C0_ECO_DIR  ?= build/c0/eco
C0_START     = $(B1_ECO_DIR)/final.odb
C0_DEF       = $(C0_ECO_DIR)/final.def
C0_GDS       = $(C0_ECO_DIR)/final.gds
C0_NETLIST   = $(C0_ECO_DIR)/final.v
C0_CHAINS    = $(C0_ECO_DIR)/scan_chains.txt
C0_SPARES    = build/c0/patch/spares.tcl

C0_INPUTS = flow/common.tcl flow/eco_lib.tcl flow/c0_eco.tcl tools/pnr_eco_hook.tcl tools/pnr_b1_repair_hook.tcl tools/pnr_gds_hook.tcl \
            $(C0_START) $(B1_CHAINS) $(C0_SPARES) $(ECO_SDC_FILES) $(PNR_GDS_FILES) \
            $(PNR_PLATFORM)/KLayout/asap7.lyt

C0_RUN = $(call PNR_RUN_WITH,RESULTS_DIR=$(C0_ECO_DIR) REPORTS_DIR=$(C0_ECO_DIR)/reports \
  C0_START=$(C0_START) C0_START_CHAINS=$(B1_CHAINS) C0_SPARES=$(C0_SPARES) C0_CHAINS=$(C0_CHAINS) \
  ECO_SDC_FILES="$(ECO_SDC_FILES)" PRE_ECO_TCL=tools/pnr_eco_hook.tcl ECO_REPAIR_TCL=tools/pnr_b1_repair_hook.tcl \
  FINAL_DEF=$(C0_DEF) FINAL_GDS=$(C0_GDS)) -threads $(ROUTE_THREADS)

# ------------------------------------------------------------------------------
# Spare list
# ------------------------------------------------------------------------------
$(dir $(C0_SPARES))inputs.sum: FORCE c0_synth
	$(call write_sum,scripts/c0_spares.py scripts/b1_graft.py $(C0_SYNTH_NETLIST) $(B1_LEFS),spares)

$(C0_SPARES): $(dir $(C0_SPARES))inputs.sum
	@python3 scripts/c0_spares.py --synth $(C0_SYNTH_NETLIST) $(addprefix --lef ,$(B1_LEFS)) --out $@

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------
$(C0_ECO_DIR)/eco.hash: pnr_force $(C0_START) $(C0_SPARES)
	$(call pnr_stamp,$(C0_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS))

$(C0_ECO_DIR)/final.odb: $(C0_ECO_DIR)/eco.hash
	@mkdir -p $(C0_ECO_DIR)/reports $(C0_ECO_DIR)/logs
	@rm -f $@ $(C0_DEF) $(C0_GDS) $(C0_NETLIST) $(C0_CHAINS)
	@echo "c0: $(PNR_TOOL) flow/c0_eco.tcl, log in $(C0_ECO_DIR)/logs/c0_eco.log"
	@$(C0_RUN) -log $(C0_ECO_DIR)/logs/c0_eco.log flow/c0_eco.tcl > /dev/null \
	  || { tail -n 20 $(C0_ECO_DIR)/logs/c0_eco.log; exit 1; }

$(C0_DEF) $(C0_GDS) $(C0_NETLIST) $(C0_CHAINS): $(C0_ECO_DIR)/final.odb

.PHONY: c0
c0: $(C0_ECO_DIR)/final.odb

CLEAN_DIRS += $(C0_ECO_DIR)

# ==============================================================================
# c1_eco.mk
# C1 metal-only ECO run by laypnr on the routed C0 layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs and outputs
# ------------------------------------------------------------------------------
C1_ECO_DIR  ?= build/c1/eco
C1_START     = $(C0_ECO_DIR)/final.odb
C1_DEF       = $(C1_ECO_DIR)/final.def
C1_GDS       = $(C1_ECO_DIR)/final.gds
C1_NETLIST   = $(C1_ECO_DIR)/final.v
C1_CHAINS    = $(C1_ECO_DIR)/scan_chains.txt

C1_INPUTS = flow/common.tcl flow/eco_lib.tcl flow/c1_eco.tcl tools/pnr_eco_hook.tcl tools/pnr_gds_hook.tcl \
            $(C1_START) $(C0_CHAINS) $(ECO_SDC_FILES) $(PNR_GDS_FILES) $(PNR_PLATFORM)/KLayout/asap7.lyt

C1_RUN = $(call PNR_RUN_WITH,RESULTS_DIR=$(C1_ECO_DIR) REPORTS_DIR=$(C1_ECO_DIR)/reports \
  C1_START=$(C1_START) C1_START_CHAINS=$(C0_CHAINS) C1_CHAINS=$(C1_CHAINS) \
  ECO_SDC_FILES="$(ECO_SDC_FILES)" PRE_ECO_TCL=tools/pnr_eco_hook.tcl \
  FINAL_DEF=$(C1_DEF) FINAL_GDS=$(C1_GDS)) -threads $(ROUTE_THREADS)

# ------------------------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------------------------
# C0's routed netlist against C1's synthesis, before the stage is written
$(eval $(call patch_compare,c1,build/c1/compare,$(C0_NETLIST),$(C1_SYNTH_NETLIST),c1_synth))

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------
$(C1_ECO_DIR)/eco.hash: pnr_force $(C1_START)
	$(call pnr_stamp,$(C1_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS))

$(C1_ECO_DIR)/final.odb: $(C1_ECO_DIR)/eco.hash
	@mkdir -p $(C1_ECO_DIR)/reports $(C1_ECO_DIR)/logs
	@rm -f $@ $(C1_DEF) $(C1_GDS) $(C1_NETLIST) $(C1_CHAINS)
	@echo "c1: $(PNR_TOOL) flow/c1_eco.tcl, log in $(C1_ECO_DIR)/logs/c1_eco.log"
	@$(C1_RUN) -log $(C1_ECO_DIR)/logs/c1_eco.log flow/c1_eco.tcl > /dev/null \
	  || { tail -n 20 $(C1_ECO_DIR)/logs/c1_eco.log; exit 1; }

$(C1_DEF) $(C1_GDS) $(C1_NETLIST) $(C1_CHAINS): $(C1_ECO_DIR)/final.odb

.PHONY: c1
c1: $(C1_ECO_DIR)/final.odb

CLEAN_DIRS += $(C1_ECO_DIR)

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

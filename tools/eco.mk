# ==============================================================================
# eco.mk
# B0 repair stage run by laypnr on the routed A0 layout
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs and outputs
# ------------------------------------------------------------------------------
ECO_DIR       ?= build/eco
ECO_START      = $(PNR_DIR)/final.odb
ECO_SDC_FILES  = constraints/func.sdc constraints/b0.sdc
ECO_DEF        = $(ECO_DIR)/final.def
ECO_GDS        = $(ECO_DIR)/final.gds
ECO_NETLIST    = $(ECO_DIR)/final.v

ECO_INPUTS = flow/common.tcl flow/eco.tcl tools/pnr_eco_hook.tcl tools/pnr_eco_repair_hook.tcl tools/pnr_gds_hook.tcl \
             $(ECO_START) $(ECO_SDC_FILES) $(PNR_GDS_FILES) $(PNR_PLATFORM)/KLayout/asap7.lyt

ECO_RUN = $(call PNR_RUN_WITH,RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports \
  ECO_START=$(ECO_START) ECO_SDC_FILES="$(ECO_SDC_FILES)" PRE_ECO_TCL=tools/pnr_eco_hook.tcl ECO_REPAIR_TCL=tools/pnr_eco_repair_hook.tcl \
  FINAL_DEF=$(ECO_DEF) FINAL_GDS=$(ECO_GDS) $(ECO_SETTINGS)) -threads $(ROUTE_THREADS)

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------
# The repair routes, so its result follows the thread count too
$(ECO_DIR)/eco.hash: pnr_force $(ECO_START)
	$(call pnr_stamp,$(ECO_INPUTS),ROUTE_THREADS=$(ROUTE_THREADS) $(ECO_SETTINGS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.hash
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	@rm -f $@ $(ECO_DEF) $(ECO_GDS) $(ECO_NETLIST)
	@echo "eco: $(PNR_TOOL) flow/eco.tcl, log in $(ECO_DIR)/logs/eco.log"
	@$(ECO_RUN) -log $(ECO_DIR)/logs/eco.log flow/eco.tcl > /dev/null \
	  || { tail -n 20 $(ECO_DIR)/logs/eco.log; exit 1; }

$(ECO_DEF) $(ECO_GDS) $(ECO_NETLIST): $(ECO_DIR)/final.odb

.PHONY: eco
eco: $(ECO_DIR)/final.odb

CLEAN_DIRS += $(ECO_DIR)

# ------------------------------------------------------------------------------
# Equivalence of B0 with A0
# ------------------------------------------------------------------------------
# Register by register, scan chains included; any point left undecided fails
ECO_EQUIV_DIR := build/eco/equiv

$(ECO_EQUIV_DIR)/inputs.sum: $(FINAL_NETLIST) $(ECO_NETLIST) FORCE
	$(call write_sum,$(FINAL_NETLIST) $(ECO_NETLIST) tools/equiv_b0.yaml $(EQUIV_LIBS),$(shell eqcheck --version))

$(ECO_EQUIV_DIR)/passed: $(ECO_EQUIV_DIR)/inputs.sum
	@rm -rf $(ECO_EQUIV_DIR)/run $@
	@mkdir -p $(ECO_EQUIV_DIR)/run/in
	@echo "equivalence: eqcheck of $(ECO_NETLIST) against $(FINAL_NETLIST), log in $(ECO_EQUIV_DIR)/run/run.log"
	@cp $(FINAL_NETLIST) $(ECO_EQUIV_DIR)/run/in/a0.v
	@cp $(ECO_NETLIST) $(ECO_EQUIV_DIR)/run/in/b0.v
	@sed -e "s|@LIBERTY@|$$(echo $(strip $(EQUIV_LIBS)) | sed 's/ /, /g')|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/equiv_b0.yaml > $(ECO_EQUIV_DIR)/run/job.yaml
	@cd "$$(realpath $(ECO_EQUIV_DIR)/run)" && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -ho "Verdict: [^(]*" $(ECO_EQUIV_DIR)/run/run.log
	@echo "$(ECO_NETLIST)" > $@

.PHONY: equiv_b0
equiv_b0: $(ECO_EQUIV_DIR)/passed

# ------------------------------------------------------------------------------
# Crosstalk reading
# ------------------------------------------------------------------------------
# Each routed layout is timed with crosstalk, by the tables alone, and with
# the aim of the clock tree and global route hooks: A0 as the route stage
# leaves it and as finished, B0 after its repair. The databases are read
# where they lie and never rebuilt, so that a released build can be read in
# place, with PNR_DIR and ECO_DIR set to it.
XTALK_DIR ?= build/xtalk

define xtalk_run
	@test -r $(2) || { echo "xtalk_reading: $(2) cannot be read"; exit 1; }
	@echo "xtalk_reading: $(1) from $(2), log in $(XTALK_DIR)/logs/$(1).log"
	@$(call PNR_RUN_WITH,READING_DB=$(2) READING_SDC="$(3)" READING_REPORT=$(XTALK_DIR)/$(1).rpt) \
	  -threads $(THREADS) -log $(XTALK_DIR)/logs/$(1).log tools/xtalk_reading.tcl > /dev/null \
	  || { tail -n 20 $(XTALK_DIR)/logs/$(1).log; exit 1; }
	@cat $(XTALK_DIR)/$(1).rpt
endef

.PHONY: xtalk_reading
xtalk_reading:
	@mkdir -p $(XTALK_DIR)/logs
	$(call xtalk_run,a0_route,$(PNR_DIR)/5_route.odb,$(PNR_SDC))
	$(call xtalk_run,a0_final,$(PNR_DIR)/final.odb,$(PNR_SDC))
	$(call xtalk_run,b0_final,$(ECO_DIR)/final.odb,$(ECO_SDC_FILES))

# The derivative's routed layout, with its B0 constraints
.PHONY: xtalk_reading_360
xtalk_reading_360:
	@mkdir -p $(XTALK_DIR)/logs
	$(call xtalk_run,d360_final,$(D360_PNR_DIR)/final.odb,constraints/func.sdc constraints/b0.sdc)

# D0's layout after its ECO, with its B0 constraints
.PHONY: xtalk_reading_d0
xtalk_reading_d0:
	@mkdir -p $(XTALK_DIR)/logs
	$(call xtalk_run,d0_final,$(D0_ECO_DIR)/final.odb,constraints/func.sdc constraints/b0.sdc)

CLEAN_DIRS += $(XTALK_DIR)

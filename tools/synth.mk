# ==============================================================================
# synth.mk
# Synthesis and equivalence rules with gatesyn and eqcheck
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF  := $(FLOW_HOME)/platforms/asap7/lef

# RVT for flip-flops and most logic, LVT where timing needs it, no SLVT
SYNTH_VTS ?= RVT LVT

SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

SYNTH_MACRO_LIBS := \
  $(ASAP7_NLDM)/fakeram_256x128.lib \
  $(ASAP7_NLDM)/fakeram_256x64.lib \
  $(ASAP7_NLDM)/fakeram7_256x32.lib

SYNTH_CELL_LEFS := \
  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(if $(filter SLVT,$(SYNTH_VTS)),$(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef) \
  $(ASAP7_LEF)/fakeram_256x128.lef \
  $(ASAP7_LEF)/fakeram_256x64.lef \
  $(ASAP7_LEF)/fakeram7_256x32.lef

# Flip-flops are RVT DFFHQNx1 alone, whose scan twin SDFHx1 layout swaps in, and
# DFFASRHQNx1 for the reset synchronizers. Clock gates are only instantiated,
# never inferred. The rest follows the platform's own list.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFL* DHL* DLL* DFFHQx4* \
  DFFHQNx2* DFFHQNx3* DFF*_ASAP7_75t_L $(if $(filter SLVT,$(SYNTH_VTS)),DFF*_ASAP7_75t_SL)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_SDC ?= constraints/func.sdc

$(SYNTH_DIR)/inputs.sum: FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call write_sum,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_CELL_LEFS),$(shell gatesyn --version) $(SYNTH_DONT_USE) $(CORE_PERIOD))

SYNTH_ENV = \
  SYNTH_OUT=$(SYNTH_DIR) \
  SYNTH_THREADS=$(THREADS) \
  SYNTH_SDC="$(SYNTH_SDC)" \
  $(if $(CORE_PERIOD),CORE_PERIOD=$(CORE_PERIOD)) \
  SYNTH_SOURCES="$(RTL_FILES)" \
  SYNTH_CELL_LIBS="$(strip $(SYNTH_CELL_LIBS))" \
  SYNTH_MACRO_LIBS="$(strip $(SYNTH_MACRO_LIBS))" \
  SYNTH_CELL_LEFS="$(strip $(SYNTH_CELL_LEFS))" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  FLOW_HOME=$(FLOW_HOME)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sum
	@rm -rf $(SYNTH_DIR)/stages $@
	@echo "synthesis: gatesyn tools/synth.tcl, log in $(SYNTH_DIR)/synth.log"
	@env $(SYNTH_ENV) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-04[0-6]" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/unit_cells.txt

synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs in in/. The scan outputs, which layout
# rewires, leave both designs, and scan_en is held at 0.
EQUIV_DIR := build/fe/equiv

# Layout repair may take any threshold voltage
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(SYNTH_MACRO_LIBS)

$(EQUIV_DIR)/inputs.sum: $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@test -n "$(EQUIV_NETLIST)" || { echo "no netlist to check: the layout rules name no PLACED_NETLIST"; exit 1; }
	$(call write_sum,$(EQUIV_NETLIST) $(RTL_FILES) tools/equiv.yaml tools/drop_output.py $(EQUIV_LIBS),$(shell eqcheck --version) $(shell gatesyn --version))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sum
	@rm -rf $(EQUIV_DIR)/run $@
	@mkdir -p $(EQUIV_DIR)/run/in
	@echo "equivalence: eqcheck of $(EQUIV_NETLIST) against the RTL, log in $(EQUIV_DIR)/run/run.log"
	@gatesyn ref --top linosa_sce $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/run/in/ref.findings -o $(EQUIV_DIR)/run/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/run/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/run/ref.log; exit 1; }
	@python3 tools/drop_output.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/run/in/net.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/run/in/stages
	@sed -e "s|@LIBERTY@|$$(echo $(strip $(EQUIV_LIBS)) | sed 's/ /, /g')|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/run/job.yaml
	@cd "$$(realpath $(EQUIV_DIR)/run)" && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -ho "Verdict: [^(]*" $(EQUIV_DIR)/run/run.log
	@echo "$(EQUIV_NETLIST)" > $@

equiv: $(EQUIV_DIR)/passed

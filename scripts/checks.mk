# ==============================================================================
# checks.mk
# Own checks beside sign-off: scan, reset, clocks, shares, spares
# ==============================================================================

include tools/checks.mk

# ------------------------------------------------------------------------------
# Inputs and limits
# ------------------------------------------------------------------------------
CHECK_DIR          ?= build/own
CHECK_LAYOUT_DIR   ?= build/pnr
CHECK_NETLIST      ?= $(CHECK_LAYOUT_DIR)/final.v
CHECK_DEF          ?= $(CHECK_LAYOUT_DIR)/final.def
CHECK_CHAINS       ?= $(CHECK_LAYOUT_DIR)/scan_chains.txt
CHECK_SPEF         ?= build/signoff/linosa_sce/parasitics/SS.spef
CHECK_SDC          ?= constraints/func.sdc
CHECK_BENCH_REPORT ?= build/signoff/bench/report.json
CHECK_RTL          ?= $(RTL_FILES)
# Kit cell models for RTL that instantiates cells, such as C0's spares
CHECK_RTL_CELLS    ?=

CLOCK_SLEW_LIMIT   ?= 60
PORT_SKEW_PERCENT  ?= 5
PORT_SKEW_PS       ?= 30
SLVT_LIMIT         ?= 35
HOLD_AREA_LIMIT    ?= 8
LATENCY_LIMIT      ?= 13
# Drain delay in cycles, from the buffer write to the m_code transfer; empty
# takes the one that doc/interface.rst states
DRAIN_CYCLES       ?=

CHECK_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LEFS = $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
CHECK_SS_LIBS = \
  $(foreach vt,RVT LVT SLVT,\
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lib/NLDM/$(macro).lib)

# Prints the check's own lines; a run without its PASS line fails
# (1 check name, 2 log)
define check_verdict
	status=$$?; \
	grep -h "^$(1):\|^PASS $(1)\|^FAIL $(1)" $(2); \
	if [ $$status -ne 0 ] || ! grep -q "^PASS $(1)" $(2); then \
	  grep -q "^FAIL $(1)" $(2) || { tail -n 5 $(2); echo "FAIL $(1): the run did not finish, log in $(2)"; }; \
	  exit 1; \
	fi
endef

.PHONY: own_checks scan_flush reset_xcheck bench_probes clock_check slvt_share latency
OWN_CHECKS = scan_flush reset_xcheck bench_probes clock_check slvt_share latency latency_trace

# B0's, B1's and C0's layouts add the base of their instance shares. The
# ECOs after B0 change chains or wires, so their routed layouts also get the
# floorplan and scan check. C1 changes no cell and its goals hold every
# count at 0, so it has no share to check.
OWN_CHECKS += $(if $(filter $(ECO_DIR) $(B1_ECO_DIR) $(C0_ECO_DIR),$(filter-out $(D0_ECO_DIR),$(CHECK_LAYOUT_DIR))),eco_base)
OWN_CHECKS += $(if $(filter $(B1_ECO_DIR) $(C0_ECO_DIR) $(C1_ECO_DIR),$(CHECK_LAYOUT_DIR)),layout_check)

# C0 adds the spare distance and its chain lengths against B1's, and C1
# keeps C0's chains
OWN_CHECKS += $(if $(filter $(C0_ECO_DIR),$(CHECK_LAYOUT_DIR)),spare_distance chain_lengths)
OWN_CHECKS += $(if $(filter $(C1_ECO_DIR),$(CHECK_LAYOUT_DIR)),chain_compare)

# The derivative 360 holds its layout to its own floorplan targets, places
# C1's spares and ID pairs again and keeps A0's pins on a shorter die
OWN_CHECKS += $(if $(filter $(D360_PNR_DIR),$(CHECK_LAYOUT_DIR)),layout_check spare_distance spare_ties pin_place)

# D0, laid out again in A0's outline, places the spares and ID pairs as the
# derivative does, and each macro's clock gate beside the macro's clock pin
OWN_CHECKS += $(if $(filter $(D0_ECO_DIR),$(CHECK_LAYOUT_DIR)),layout_check spare_distance spare_ties pin_place macro_gates)

own_checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL own_checks: $$failed of $(words $(OWN_CHECKS)) checks failed"; exit 1; fi; \
	echo "PASS own_checks: $(words $(OWN_CHECKS)) checks passed"

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# The kit's cell models exist for RVT only; copies renamed for LVT and SLVT
# serve the other flavours, since the function is the same.
CHECK_CELL_MODELS = $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CHECK_CELL_DIR    = $(CHECK_DIR)/cells

scan_flush:
	@test -r "$(CHECK_NETLIST)" || { echo "FAIL scan_flush: netlist '$(CHECK_NETLIST)' cannot be read"; exit 1; }
	@test -r "$(CHECK_CHAINS)" || { echo "FAIL scan_flush: chain list '$(CHECK_CHAINS)' cannot be read"; exit 1; }
	@test -n "$(CHECK_CELL_MODELS)" || { echo "FAIL scan_flush: no cell models in $(CHECK_PLATFORM)/verilog/stdcell"; exit 1; }
	@rm -rf $(CHECK_CELL_DIR) && mkdir -p $(CHECK_CELL_DIR) $(CHECK_DIR)/scan_flush
	@for model in $(CHECK_CELL_MODELS); do \
	  for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(CHECK_CELL_DIR)/$$vt.$$(basename $$model); \
	  done; \
	done
	@echo "scan_flush: $(CHECK_NETLIST) with $(CHECK_CHAINS), log in $(CHECK_DIR)/scan_flush/sim.log"
	@$(CHECK_SIM_NETLIST) --top scan_flush_tb $(CHECK_CELL_DIR)/*.v models/fakeram*.sv $(CHECK_NETLIST) \
	  scripts/scan_flush_tb.sv +chains=$(CHECK_CHAINS) > $(CHECK_DIR)/scan_flush/sim.log 2>&1; \
	  $(call check_verdict,scan_flush,$(CHECK_DIR)/scan_flush/sim.log)

# ------------------------------------------------------------------------------
# Reset from an unknown state
# ------------------------------------------------------------------------------
reset_xcheck:
	@test -n "$(CHECK_RTL)" || { echo "FAIL reset_xcheck: no RTL files listed"; exit 1; }
	@mkdir -p $(CHECK_DIR)/reset_xcheck
	@echo "reset_xcheck: four-state run of the RTL, log in $(CHECK_DIR)/reset_xcheck/sim.log"
	@$(CHECK_SIM_RTL) --top reset_xcheck_tb $(CHECK_RTL) $(CHECK_RTL_CELLS) models/*.sv scripts/reset_xcheck_tb.sv \
	  > $(CHECK_DIR)/reset_xcheck/sim.log 2>&1; \
	  $(call check_verdict,reset_xcheck,$(CHECK_DIR)/reset_xcheck/sim.log)

# ------------------------------------------------------------------------------
# White-box bench
# ------------------------------------------------------------------------------
# The bench of design.json with the probes of tb/sce_probes.sv bound in: each
# clock gate against its enable, gate cells closed while idle, a window at
# every table replica in every streaming cycle, and reads of one replica made
# to differ. Every run that design.json lists must end in BENCH PASS, with the
# probes loaded.
CHECK_DESIGN      ?= design.json
CHECK_PROBES      ?= tb/sce_probes.sv
CHECK_BENCH_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
CHECK_BENCH_RUNS   = $(shell python3 -c 'import json; print(" ".join(a[len("+test="):] for a in json.load(open("$(CHECK_DESIGN)"))["bench"]["plusargs"] if a.startswith("+test=")))' 2>/dev/null)
CHECK_BENCH_TOP    = $(shell python3 -c 'import json; print(json.load(open("$(CHECK_DESIGN)"))["bench"]["top"])' 2>/dev/null)
CHECK_BENCH_TIMESCALE = $(shell python3 -c 'import json; print(json.load(open("$(CHECK_DESIGN)"))["bench"]["timescale"])' 2>/dev/null)

bench_probes:
	@test -n "$(CHECK_RTL)" || { echo "FAIL bench_probes: no RTL files listed"; exit 1; }
	@test -n "$(CHECK_BENCH_FILES)" -a -n "$(CHECK_BENCH_RUNS)" || { echo "FAIL bench_probes: $(CHECK_DESIGN) lists no bench files or runs"; exit 1; }
	@mkdir -p $(CHECK_DIR)/bench_probes
	@echo "bench_probes: runs $(CHECK_BENCH_RUNS), logs in $(CHECK_DIR)/bench_probes"
	@failed=0; \
	for run in $(CHECK_BENCH_RUNS); do \
	  log=$(CHECK_DIR)/bench_probes/$$run.log; \
	  $(CHECK_SIM_BENCH) --top $(CHECK_BENCH_TOP) $(CHECK_RTL) $(CHECK_RTL_CELLS) models/*.sv $(CHECK_BENCH_FILES) $(CHECK_PROBES) \
	    +test=$$run > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^probes: ' $$log \
	     && ! grep -q '^probes: 0 clock gate' $$log; then \
	    echo "bench_probes: $$run passed, $$(grep -h '^probes: ' $$log)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "bench_probes: $$run FAILED (exit $$status), log in $$log"; \
	    grep -h -m 3 -i 'error\|fail' $$log; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL bench_probes: $$failed of $(words $(CHECK_BENCH_RUNS)) runs failed"; exit 1; fi; \
	echo "PASS bench_probes: $(words $(CHECK_BENCH_RUNS)) runs passed with the probes loaded"

# ------------------------------------------------------------------------------
# Clock slew and port-register skew
# ------------------------------------------------------------------------------
CHECK_TIMER = openroad -no_init -no_splash -exit

clock_check:
	@mkdir -p $(CHECK_DIR)/clock_check
	@echo "clock_check: $(CHECK_DEF) with $(CHECK_SPEF), log in $(CHECK_DIR)/clock_check/timer.log"
	@env TECH_LEF=$(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  SC_LEF=$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  ADDITIONAL_LEFS="$(filter-out %_R_1x_220121a.lef,$(CHECK_CELL_LEFS)) $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)" \
	  LIB_FILES="$(strip $(CHECK_SS_LIBS))" LAYOUT_DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) SDC="$(CHECK_SDC)" \
	  SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT) SKEW_PERCENT=$(PORT_SKEW_PERCENT) SKEW_PS=$(PORT_SKEW_PS) \
	  $(CHECK_TIMER) -threads 4 scripts/clock_check.tcl > $(CHECK_DIR)/clock_check/timer.log 2>&1; \
	  $(call check_verdict,clock_check,$(CHECK_DIR)/clock_check/timer.log)

# ------------------------------------------------------------------------------
# SLVT share and hold-buffer area
# ------------------------------------------------------------------------------
slvt_share:
	@python3 scripts/slvt_share.py --netlist $(CHECK_NETLIST) $(addprefix --lef ,$(CHECK_CELL_LEFS)) \
	  --slvt-limit $(SLVT_LIMIT) --hold-limit $(HOLD_AREA_LIMIT)

# ------------------------------------------------------------------------------
# Latency
# ------------------------------------------------------------------------------
latency:
	@python3 scripts/latency.py --report $(CHECK_BENCH_REPORT) --interface doc/interface.rst \
	  --limit $(LATENCY_LIMIT) $(if $(DRAIN_CYCLES),--drain $(DRAIN_CYCLES))

# Stage edges of five windows in RTL simulation, from the west port to the
# buffer write and on to the m_code transfer, against their expected values
.PHONY: latency_trace
latency_trace:
	@test -n "$(CHECK_RTL)" || { echo "FAIL latency_trace: no RTL files listed"; exit 1; }
	@mkdir -p $(CHECK_DIR)/latency_trace
	@echo "latency_trace: cycle trace of the RTL, log in $(CHECK_DIR)/latency_trace/sim.log"
	@$(CHECK_SIM_RTL) --top latency_trace_tb $(CHECK_RTL) $(CHECK_RTL_CELLS) models/*.sv tests/latency_trace_tb.sv \
	  > $(CHECK_DIR)/latency_trace/sim.log 2>&1; \
	  $(call check_verdict,latency_trace,$(CHECK_DIR)/latency_trace/sim.log)

# ------------------------------------------------------------------------------
# Floorplan and scan on a routed layout
# ------------------------------------------------------------------------------
# A layout in another outline than A0's is held to its own targets, which
# the check reads after its built-in ones
CHECK_FLOORPLAN_TARGETS ?= $(if $(filter $(D360_PNR_DIR),$(CHECK_LAYOUT_DIR)),flow/d360_checks.tcl)

.PHONY: layout_check
layout_check:
	@mkdir -p $(CHECK_DIR)/layout_check
	@echo "layout_check: $(CHECK_DEF), log in $(CHECK_DIR)/layout_check/check.log"
	@env $(PNR_VIEW_ENV) STAGE=place LAYOUT_DEF=$(CHECK_DEF) FLOORPLAN_TARGETS=$(CHECK_FLOORPLAN_TARGETS) \
	  $(PNR_VIEW) scripts/check_floorplan.tcl \
	  > $(CHECK_DIR)/layout_check/check.log 2>&1; \
	  status=$$?; \
	  grep -h "^PASS \|^FAIL \|^check_floorplan:" $(CHECK_DIR)/layout_check/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^check_floorplan: all items passed" $(CHECK_DIR)/layout_check/check.log; then \
	    echo "FAIL layout_check: $(CHECK_DEF)"; exit 1; \
	  fi; \
	  echo "PASS layout_check: floorplan and scan items of $(CHECK_DEF)"

# ------------------------------------------------------------------------------
# Base of the B0 instance share
# ------------------------------------------------------------------------------
# The B0 goal divides by A0's instance count written as a number, since
# sign-off gives no figure for it. The check fails where the number and the
# A0 DEF differ.
ECO_BASE_DEF    ?= $(FINAL_DEF)
ECO_BASE_CONFIG ?= signoff/linosa_sce_b0.toml

.PHONY: eco_base
eco_base:
	@python3 scripts/eco_base.py --def $(ECO_BASE_DEF) --config $(ECO_BASE_CONFIG) \
	  $(addprefix --lef ,$(CHECK_CELL_LEFS) $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef))

# ------------------------------------------------------------------------------
# B0 starting figures
# ------------------------------------------------------------------------------
# A report for the ECO, not a check, so it stays out of own_checks
B0_REPORT_DIR ?= build/reports
B0_SPEF_DIR   ?= $(dir $(CHECK_SPEF))
CHECK_FF_LIBS  = $(subst _SS_,_FF_,$(CHECK_SS_LIBS))

.PHONY: b0_start
b0_start:
	@mkdir -p $(B0_REPORT_DIR)
	@for corner in SS FF; do \
	  if [ $$corner = SS ]; then libraries="$(strip $(CHECK_SS_LIBS))"; else libraries="$(strip $(CHECK_FF_LIBS))"; fi; \
	  report=$(B0_REPORT_DIR)/b0_start_$$corner.txt; \
	  echo "b0_start: $(CHECK_DEF) with $(B0_SPEF_DIR)$$corner.spef, report in $$report"; \
	  env TECH_LEF=$(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    SC_LEF=$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    ADDITIONAL_LEFS="$(filter-out %_R_1x_220121a.lef,$(CHECK_CELL_LEFS)) $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)" \
	    LIB_FILES="$$libraries" LAYOUT=$(CHECK_DEF) SPEF=$(B0_SPEF_DIR)$$corner.spef SDC="$(CHECK_SDC)" CORNER=$$corner \
	    $(CHECK_TIMER) -threads 4 scripts/b0_start.tcl > $$report 2>&1; \
	  status=$$?; \
	  grep -h "^b0_start:\|^FAIL b0_start" $$report; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# ------------------------------------------------------------------------------
# Speed grade 5600 starting figures
# ------------------------------------------------------------------------------
# A report for the grade's implementation, not a check. The functional SS run
# writes the cells that an SLVT swap of the failing cones would touch, and the
# FF runs of both modes time hold with that swap as well.
G5600_LAYOUT     ?= $(CHECK_DEF)
G5600_SPEF_DIR   ?= $(patsubst %/,%,$(B0_SPEF_DIR))
G5600_REPORT_DIR ?= build/reports/g5600_start
G5600_PERIOD     ?= 714
G5600_MODES      ?= func shift
G5600_CORNERS    ?= SS FF
G5600_SDC_func    = constraints/func.sdc constraints/b0.sdc
G5600_SDC_shift   = constraints/shift.sdc constraints/b0.sdc

# The kit's clock gates time their clock-to-output arc only under the
# condition (ENA) + (!ENA * SE). With it, the gated clocks come out
# differently while scan_en is held at 1, and shift-mode hold at FF read
# 3.6 ps below sign-off's, which reads the gates without that condition. The
# flip-flop libraries are therefore read from copies without it.
G5600_LIB_DIR  = $(G5600_REPORT_DIR)/liberty
G5600_SEQ_LIBS = $(filter %.lib,$(foreach lib,$(CHECK_SS_LIBS) $(CHECK_FF_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))))
g5600_libs     = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(G5600_LIB_DIR)/$(notdir $(lib)),$(lib)))

$(G5600_LIB_DIR)/%.lib: $(CHECK_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	@awk '/timing_type : combinational/ {gate = 1; print; next} \
	  gate && /when : "\(ENA\) \+ \(!ENA \* SE\)"/ {gate = 0; sub(/when : .*/, ""); print; next} \
	  {gate = 0; print}' $< > $@.part && mv $@.part $@

.PHONY: g5600_start
g5600_start: $(addprefix $(G5600_LIB_DIR)/,$(notdir $(G5600_SEQ_LIBS)))
	@mkdir -p $(G5600_REPORT_DIR)
	@for mode in $(G5600_MODES); do \
	  for corner in $(G5600_CORNERS); do \
	    if [ $$corner = SS ]; then libraries="$(strip $(call g5600_libs,$(CHECK_SS_LIBS)))"; else libraries="$(strip $(call g5600_libs,$(CHECK_FF_LIBS)))"; fi; \
	    if [ $$mode = func ]; then sdc="$(G5600_SDC_func)"; else sdc="$(G5600_SDC_shift)"; fi; \
	    slvt_list=$(G5600_REPORT_DIR)/slvt_cells.txt; slvt_out=; slvt_in=; \
	    if [ $$mode$$corner = funcSS ]; then slvt_out=$$slvt_list; rm -f $$slvt_list; \
	    elif [ $$corner = FF ] && [ -r $$slvt_list ]; then slvt_in=$$slvt_list; fi; \
	    report=$(G5600_REPORT_DIR)/g5600_start_$${mode}_$$corner.txt; \
	    echo "g5600_start: $$mode at $$corner, $(G5600_LAYOUT) with $(G5600_SPEF_DIR)/$$corner.spef, report in $$report"; \
	    env TECH_LEF=$(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	      SC_LEF=$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	      ADDITIONAL_LEFS="$(filter-out %_R_1x_220121a.lef,$(CHECK_CELL_LEFS)) $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)" \
	      LIB_FILES="$$libraries" LAYOUT=$(G5600_LAYOUT) SPEF=$(G5600_SPEF_DIR)/$$corner.spef SDC="$$sdc" \
	      CORE_PERIOD=$(G5600_PERIOD) MODE=$$mode CORNER=$$corner SLVT_LIST_OUT=$$slvt_out SLVT_LIST=$$slvt_in \
	      $(CHECK_TIMER) -threads 4 scripts/g5600_start.tcl > $$report 2>&1; \
	    status=$$?; \
	    grep -h "^g5600_start:\|^FAIL g5600_start" $$report; \
	    [ $$status -eq 0 ] || exit 1; \
	  done; \
	done

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Every standard cell must lie within SPARE_DISTANCE_LIMIT um (Manhattan,
# centre to centre) of a cell of a spare group, the bound of the
# specification's C0 section. An ECO configuration's size goal must take
# off the number of spare cells that the layout holds; the derivative, laid
# out from the netlist, names no configuration.
SPARE_DISTANCE_LIMIT ?= 40
SPARE_GROUPS         ?= g_spare[*].u_group
SPARE_FLOPS          ?= g_spare[*].u_group.g_flop.u_flop
SPARE_CONFIG         ?= signoff/linosa_sce_c0.toml

.PHONY: spare_distance
spare_distance:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/spare_distance.py --def $(CHECK_DEF) --limit $(SPARE_DISTANCE_LIMIT) \
	  --groups '$(SPARE_GROUPS)' $(if $(SPARE_CONFIG),--config $(SPARE_CONFIG)) --report $(CHECK_DIR)/spare_distance.rpt \
	  $(addprefix --lef ,$(CHECK_CELL_LEFS) $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef))

# Each ID pair must stand side by side in one row, each tie on its netlist
# loads, and each group must keep the one tie of the synthesized netlist,
# holding every spare input but the spare flop's scan and clock pins
SPARE_NETLIST ?= $(D360_SYNTH_NETLIST)
SPARE_ID_BITS ?= u_reg_port.g_id[*].u_id_bit

.PHONY: spare_ties
spare_ties:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/spare_ties.py --def $(CHECK_DEF) --netlist $(SPARE_NETLIST) \
	  --groups '$(SPARE_GROUPS)' --id-bits '$(SPARE_ID_BITS)' --report $(CHECK_DIR)/spare_ties.rpt \
	  $(addprefix --lef ,$(CHECK_CELL_LEFS) $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef))

# ------------------------------------------------------------------------------
# Pins against A0's
# ------------------------------------------------------------------------------
# West pins keep A0's shapes, east pins A0's y and size on the layout's own
# east edge, all on M4 in A0's order
PIN_REFERENCE_DEF ?= build/pnr/final.def
PIN_LAYER         ?= M4

.PHONY: pin_place
pin_place:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/pin_place_check.py --def $(CHECK_DEF) --reference $(PIN_REFERENCE_DEF) \
	  --layer $(PIN_LAYER) --report $(CHECK_DIR)/pin_place.rpt

# ------------------------------------------------------------------------------
# Macro clock gates
# ------------------------------------------------------------------------------
# Each of the 13 macros is clocked by a gate of its own within 10 um of the
# macro's clock pin (the architecture plan, section 15)
MACRO_GATE_BOUND ?= 10
MACRO_COUNT      ?= 13

.PHONY: macro_gates
macro_gates:
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/macro_gate_check.py --def $(CHECK_DEF) --macros $(MACRO_COUNT) --bound $(MACRO_GATE_BOUND) \
	  --report $(CHECK_DIR)/macro_gates.rpt \
	  $(addprefix --lef ,$(CHECK_CELL_LEFS) $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef))

# Macro clock arrival against the registers, and each gate's enable slack,
# at SS: a report for the records, not a check
.PHONY: macro_clocks
macro_clocks:
	@mkdir -p $(CHECK_DIR)
	@env TECH_LEF=$(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  SC_LEF=$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  ADDITIONAL_LEFS="$(filter-out %_R_1x_220121a.lef,$(CHECK_CELL_LEFS)) $(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)" \
	  LIB_FILES="$(strip $(CHECK_SS_LIBS))" LAYOUT_DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) SDC="$(CHECK_SDC)" \
	  $(CHECK_TIMER) -threads 4 scripts/macro_clock_report.tcl > $(CHECK_DIR)/macro_clocks.rpt 2>&1 \
	  || { tail -n 5 $(CHECK_DIR)/macro_clocks.rpt; exit 1; }
	@grep -v "^\[\|^read\|^$$" $(CHECK_DIR)/macro_clocks.rpt

# ------------------------------------------------------------------------------
# Scan chains against the start revision
# ------------------------------------------------------------------------------
# Lengths are recorded against the start's chains, whose flip-flops keep
# their chain and order while only spare flip-flops join. A metal-only
# change keeps the start's chain list exactly. Either way the list must be
# the order that the routed netlist wires, since the stage writes it.
CHECK_BASE_CHAINS ?=

.PHONY: chain_lengths chain_compare
chain_lengths:
	@test -n "$(CHECK_BASE_CHAINS)" || { echo "FAIL chain_lengths: no start chain list given"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/scan_chains.py lengths --chains $(CHECK_CHAINS) --base $(CHECK_BASE_CHAINS) \
	  --netlist $(CHECK_NETLIST) --added '$(SPARE_FLOPS)' --report $(CHECK_DIR)/chain_lengths.rpt

chain_compare:
	@test -n "$(CHECK_BASE_CHAINS)" || { echo "FAIL chain_compare: no start chain list given"; exit 1; }
	@python3 scripts/scan_chains.py compare --chains $(CHECK_CHAINS) --base $(CHECK_BASE_CHAINS) --netlist $(CHECK_NETLIST)

# ==============================================================================
# Makefile
# Build, check and sign-off targets of linosa_sce
# ==============================================================================

THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow
CONFIG    := signoff/linosa_sce.toml
B1_CONFIG := signoff/linosa_sce_b1.toml
C0_CONFIG := signoff/linosa_sce_c0.toml
C1_CONFIG := signoff/linosa_sce_c1.toml

# A speed grade (GRADE=5600) and the derivative (DERIVATIVE=360) build in
# folders of their own with their settings
GRADE      ?=
DERIVATIVE ?=
include flow/grades.mk
include flow/d360.mk

# RTL sources, as design.json lists them
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Results that one stage hands to the next
SYNTH_DIR     ?= build/fe/synth
SYNTH_NETLIST := $(SYNTH_DIR)/linosa_sce.v
# The derivative lays out C1's netlist
PNR_NETLIST   := $(or $(LAYOUT_NETLIST),$(SYNTH_NETLIST))

.DELETE_ON_ERROR:
.PHONY: synth equiv bench early signoff clean FORCE
FORCE:

# ------------------------------------------------------------------------------
# Content sums
# ------------------------------------------------------------------------------
# A stage depends on a sum file that is rewritten only when the content of its
# inputs or its settings change, so an edit redoes the stage and a touch or a
# fresh checkout does not.
define write_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
-include tools/pnr.mk
-include tools/eco.mk
-include tools/handoff.mk
-include $(filter-out flow/grades.mk flow/d360.mk,$(wildcard flow/*.mk))

# B1's stage reads the patched sources' rules
-include tools/b1.mk
-include tools/b1_compare.mk

# C0 and C1 stages
-include tools/c0_eco.mk
-include tools/c1_eco.mk

# The proofs of B1, C0 and C1 read the names of their stages' results
-include tools/eco_equiv.mk

# The equivalence check takes the last netlist of the layout flow
EQUIV_NETLIST ?= $(PLACED_NETLIST)

include tools/synth.mk
-include scripts/checks.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

# B1's bench on the patched copy; coverage and mutants run in make signoff
.PHONY: b1_bench b1_early
b1_bench: $(B1_DIR)/src/applied
	signoff run $(B1_CONFIG) --only lock,design,bench --out build/signoff/b1-bench -j $(THREADS)

# B1's constraints on its synthesized netlist, which CI does not lay out
b1_early: b1_synth
	signoff run $(B1_CONFIG) --early $(B1_SYNTH_NETLIST) --out build/signoff/b1-early -j $(THREADS)

# C0 and C1 as B1, each on its own patched copy and synthesized netlist
.PHONY: c0_bench c0_early c1_bench c1_early
c0_bench: c0_sources
	signoff run $(C0_CONFIG) --only lock,design,bench --out build/signoff/c0-bench -j $(THREADS)

c0_early: c0_synth
	signoff run $(C0_CONFIG) --early $(C0_SYNTH_NETLIST) --out build/signoff/c0-early -j $(THREADS)

c1_bench: c1_sources
	signoff run $(C1_CONFIG) --only lock,design,bench --out build/signoff/c1-bench -j $(THREADS)

c1_early: c1_synth
	signoff run $(C1_CONFIG) --early $(C1_SYNTH_NETLIST) --out build/signoff/c1-early -j $(THREADS)

EARLY_DIR ?= build/signoff/early

early: $(PLACED_DEF)
	@test -n "$(PLACED_DEF)" || { echo "the layout rules name no placed DEF"; exit 1; }
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(EARLY_DIR) -j $(THREADS)

# A0 is signed off, repaired for B0, proved equal to the repair and signed
# off again at the B0 limits. B1 is B0 with the ESCAPES counter, C0 is B1
# with spare cells, and C1 is C0 with a metal-only change; each is proved
# equal to its patched RTL and signed off at the B0 limits. The grade and
# the derivative follow, each in its own build. The project's own
# checks run on each layout, and any failure fails the target.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
B0_CONFIG := signoff/linosa_sce_b0.toml
B0_CHECKS  = CHECK_DIR=build/own-b0 CHECK_LAYOUT_DIR=$(ECO_DIR) CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt \
  CHECK_SPEF=build/signoff/linosa_sce_b0/parasitics/SS.spef CHECK_SDC="$(ECO_SDC_FILES)" \
  CHECK_BENCH_REPORT=build/signoff/linosa_sce_b0/report.json

B1_CHECKS  = CHECK_DIR=build/own-b1 CHECK_LAYOUT_DIR=$(B1_ECO_DIR) CHECK_CHAINS=$(B1_CHAINS) \
  CHECK_SPEF=build/signoff/linosa_sce_b1/parasitics/SS.spef CHECK_SDC="$(ECO_SDC_FILES)" \
  CHECK_BENCH_REPORT=build/signoff/linosa_sce_b1/report.json CHECK_RTL="$(B1_RTL_FILES)" \
  CHECK_DESIGN=$(B1_DESIGN) CHECK_PROBES=$(B1_DIR)/tb/sce_probes.sv \
  ECO_BASE_DEF=$(ECO_DEF) ECO_BASE_CONFIG=$(B1_CONFIG)

# C0 adds the spare distance and its chain lengths against B1's, C1 the
# comparison of its chains with C0's
C0_CHECKS  = CHECK_DIR=build/own-c0 CHECK_LAYOUT_DIR=$(C0_ECO_DIR) CHECK_CHAINS=$(C0_CHAINS) \
  CHECK_SPEF=build/signoff/linosa_sce_c0/parasitics/SS.spef CHECK_SDC="$(ECO_SDC_FILES)" \
  CHECK_BENCH_REPORT=build/signoff/linosa_sce_c0/report.json CHECK_RTL="$(C0_RTL_FILES)" \
  CHECK_DESIGN=$(C0_DESIGN) CHECK_PROBES=$(C0_DIR)/tb/sce_probes.sv CHECK_RTL_CELLS="$(CHECK_CELL_MODELS)" \
  ECO_BASE_DEF=$(B1_DEF) ECO_BASE_CONFIG=$(C0_CONFIG) CHECK_BASE_CHAINS=$(B1_CHAINS) SPARE_CONFIG=$(C0_CONFIG)

C1_CHECKS  = CHECK_DIR=build/own-c1 CHECK_LAYOUT_DIR=$(C1_ECO_DIR) CHECK_CHAINS=$(C1_CHAINS) \
  CHECK_SPEF=build/signoff/linosa_sce_c1/parasitics/SS.spef CHECK_SDC="$(ECO_SDC_FILES)" \
  CHECK_BENCH_REPORT=build/signoff/linosa_sce_c1/report.json CHECK_RTL="$(C1_RTL_FILES)" \
  CHECK_DESIGN=$(C1_DESIGN) CHECK_PROBES=$(C1_DIR)/tb/sce_probes.sv CHECK_RTL_CELLS="$(CHECK_CELL_MODELS)" \
  CHECK_BASE_CHAINS=$(C0_CHAINS)

# A revision's sign-off reads its patched copy and its synthesized netlist.
# B1's and C0's layouts need them anyway; C1's metal-only layout does not.
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(ECO_DEF) $(ECO_GDS) $(B1_DEF) $(B1_GDS) \
         $(C0_DEF) $(C0_GDS) $(C1_DEF) $(C1_GDS) b1_synth c0_synth c1_synth g5600_layout d360_layout handoff
	@test -n "$(FINAL_DEF)" -a -n "$(ECO_DEF)" -a -n "$(B1_DEF)" -a -n "$(C0_DEF)" -a -n "$(C1_DEF)" \
	  || { echo "the layout rules name no routed DEF"; exit 1; }
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks CHECK_BENCH_REPORT=build/signoff/linosa_sce/report.json || status=1; \
	$(MAKE) equiv_b0 || status=1; \
	signoff run $(B0_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks $(B0_CHECKS) || status=1; \
	$(MAKE) equiv_b1 || status=1; \
	signoff run $(B1_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks $(B1_CHECKS) || status=1; \
	$(MAKE) equiv_c0 || status=1; \
	signoff run $(C0_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks $(C0_CHECKS) || status=1; \
	$(MAKE) equiv_c1 || status=1; \
	signoff run $(C1_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks $(C1_CHECKS) || status=1; \
	$(G5600_MAKE) grade_signoff || status=1; \
	$(D360_MAKE) derivative_signoff || status=1; \
	exit $$status

# B1 alone, after its layout: sign-off, the proofs and the own checks
.PHONY: b1_signoff
b1_signoff: $(B1_DEF) $(B1_GDS) b1_synth
	status=0; \
	$(MAKE) equiv_b1 || status=1; \
	signoff run $(B1_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks $(B1_CHECKS) || status=1; \
	exit $$status

# C0 and C1 alone, after their layouts, as B1
.PHONY: c0_signoff c1_signoff
c0_signoff: $(C0_DEF) $(C0_GDS) c0_synth
	status=0; \
	$(MAKE) equiv_c0 || status=1; \
	signoff run $(C0_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks $(C0_CHECKS) || status=1; \
	exit $$status

c1_signoff: $(C1_DEF) $(C1_GDS) c1_synth
	status=0; \
	$(MAKE) equiv_c1 || status=1; \
	signoff run $(C1_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks $(C1_CHECKS) || status=1; \
	exit $$status

# Sign-off of a speed grade and its own checks, in the grade's build
grade_signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	@test -n "$(GRADE)" || { echo "grade_signoff needs GRADE"; exit 1; }
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Speed grade 5600
# ------------------------------------------------------------------------------
# g5600_TARGET runs TARGET in the grade's build, after A0's floorplan, whose
# outline and pins the grade keeps
G5600_MAKE = $(MAKE) --no-print-directory GRADE=5600

g5600_%: FORCE
	@$(MAKE) --no-print-directory floorplan
	@$(G5600_MAKE) $*

# The grade's routed layout and its picture
.PHONY: layout grade_signoff
layout: $(FINAL_DEF) $(FINAL_GDS) $(PNR_DIR)/reports/final.png

# ------------------------------------------------------------------------------
# Derivative 360
# ------------------------------------------------------------------------------
# d360_TARGET runs TARGET in the derivative's build, after A0's floorplan,
# whose pins it keeps, and C1's synthesis, whose netlist it lays out
D360_MAKE = $(MAKE) --no-print-directory DERIVATIVE=360

d360_%: FORCE
	@$(MAKE) --no-print-directory floorplan c1_synth
	@$(D360_MAKE) $*

# The proofs take C1's patched synthesis and RTL
.PHONY: d360_synth derivative_signoff
d360_synth: c1_synth

# A placement made without the spares' dont_touch, in a folder of its own,
# on which the spare tie check must fail
D360_NODT_DIR := build/d360-nodt/pnr

.PHONY: spare_ties_probe
spare_ties_probe: FORCE
	@$(MAKE) --no-print-directory floorplan c1_synth
	@$(D360_MAKE) place PNR_DIR=$(D360_NODT_DIR) PNR_FLOORPLAN_SETTINGS="$$($(D360_MAKE) -s print_floorplan_settings) SPARE_DONT_TOUCH=0"
	@mkdir -p build/own-360-nodt
	@if $(D360_MAKE) spare_ties CHECK_DEF=$(D360_NODT_DIR)/2_place.def CHECK_DIR=build/own-360-nodt \
	    > build/own-360-nodt/probe.log 2>&1; then \
	  cat build/own-360-nodt/probe.log; \
	  echo "FAIL spare_ties_probe: the spare tie check passed a placement made without the dont_touch"; exit 1; \
	fi
	@cat build/own-360-nodt/probe.log
	@grep -q "^FAIL spare_ties" build/own-360-nodt/probe.log \
	  || { echo "FAIL spare_ties_probe: the spare tie check did not run to its verdict"; exit 1; }
	@echo "PASS spare_ties_probe: the spare tie check failed on $(D360_NODT_DIR)/2_place.def, as it must"

.PHONY: print_floorplan_settings
print_floorplan_settings:
	@echo '$(PNR_FLOORPLAN_SETTINGS)'

# Sign-off of the derivative with its proofs and own checks, in its build
derivative_signoff: $(FINAL_DEF) $(FINAL_GDS)
	@test -n "$(DERIVATIVE)" || { echo "derivative_signoff needs DERIVATIVE"; exit 1; }
	status=0; \
	$(MAKE) equiv_d360 || status=1; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Cleaning
# ------------------------------------------------------------------------------
CLEAN_DIRS += build/fe/synth build/fe/equiv build/signoff $(PNR_DIR)

clean:
	rm -rf $(CLEAN_DIRS)

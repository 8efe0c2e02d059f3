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

# A speed grade (GRADE=5600), the derivative (DERIVATIVE=360) and revision
# D0 (REVISION=D0) build in folders of their own with their settings
GRADE      ?=
DERIVATIVE ?=
REVISION   ?=
include flow/grades.mk
include flow/d360.mk
include flow/d0.mk

# RTL sources, as design.json lists them
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Results that one stage hands to the next
SYNTH_DIR     ?= build/fe/synth
SYNTH_NETLIST := $(SYNTH_DIR)/linosa_sce.v
# The derivative lays out C1's netlist, and D0 its own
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
# The temporary file is the shell's own, since levels that run side by side
# may sum the same inputs at once.
define write_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
-include tools/pnr.mk
-include tools/eco.mk
-include tools/handoff.mk
-include $(filter-out flow/grades.mk flow/d360.mk flow/d0.mk,$(wildcard flow/*.mk))

# D0's patches go on top of C1's (flow/d0.mk is read before the rule above)
$(eval $(call revision_sources,d0,D0,eco/b1 eco/c0 eco/c1 eco/d0))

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

# Every level is signed off with its proofs, the project's own checks and
# its hand-off folder. A0 is signed off, repaired for B0, proved equal to the
# repair and signed off again at the B0 limits. B1 is B0 with the ESCAPES
# counter, C0 is B1 with spare cells, and C1 is C0 with a metal-only change;
# each is proved equal to its patched RTL and signed off at the B0 limits.
# The grade, the derivative and D0 are laid out again from their netlists,
# each in its own build. Any failure fails the target, once every level has
# ended. SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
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

# Levels run side by side: four make jobs at a time build the layouts and run
# the proofs, own checks and hand-off views, and at most three sign-off runs
# go at once, each with four jobs, in the slot of its level (build/slots,
# one lock file a slot). Two such runs took at most 23.3 GB of the 48 GB in
# run release-12, and four at eight jobs ran out of memory. Each stage
# keeps the thread count of the released layouts: the stages that route run
# at ROUTE_THREADS (8) whatever THREADS is, and the others give the same
# layout at any count (run d0-3). The sources, syntheses and A0's
# floorplan, which several levels read, are made first.
SIGNOFF_JOBS      ?= 4
SIGNOFF_LEVEL_RUN ?= 4
SIGNOFF_LEVELS    := level_a0 level_b0 level_b1 level_c0 level_c1 level_5600 level_360 level_d0

# A level's sign-off run waits for its slot when SIGNOFF_SLOT names one
SIGNOFF_SLOT     ?=
SIGNOFF_RUN_JOBS ?= $(THREADS)
SIGNOFF_RUN       = $(if $(SIGNOFF_SLOT),flock build/slots/$(SIGNOFF_SLOT).lock )signoff run

level_a0 level_b1 level_c1: SIGNOFF_SLOT = 1
level_b0 level_c0 level_360: SIGNOFF_SLOT = 2
level_5600 level_d0:         SIGNOFF_SLOT = 3

signoff: FORCE
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff_inputs
	@mkdir -p build/slots
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) --output-sync=target $(SIGNOFF_LEVELS) \
	  SIGNOFF_RUN_JOBS=$(SIGNOFF_LEVEL_RUN) || status=1; \
	$(PIN_ORDER_CHECK) || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL signoff: a level failed, see its output above"; fi; \
	exit $$status

.PHONY: signoff_inputs $(SIGNOFF_LEVELS) layout_5600 layout_360 layout_d0
signoff_inputs: $(SYNTH_NETLIST) $(FLOORPLAN_DEF) b1_synth c0_synth c1_synth d0_synth

# A revision's sign-off reads its patched copy and its synthesized netlist.
# B1's and C0's layouts need them anyway; C1's metal-only layout does not.
level_a0: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	status=0; \
	$(SIGNOFF_RUN) $(CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks CHECK_BENCH_REPORT=build/signoff/linosa_sce/report.json || status=1; \
	$(MAKE) handoff_a0 || status=1; \
	exit $$status

level_b0: $(ECO_DEF) $(ECO_GDS)
	status=0; \
	$(MAKE) equiv_b0 || status=1; \
	$(SIGNOFF_RUN) $(B0_CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks $(B0_CHECKS) || status=1; \
	$(MAKE) handoff_b0 || status=1; \
	exit $$status

level_b1: $(B1_DEF) $(B1_GDS) b1_synth
	status=0; \
	$(MAKE) equiv_b1 || status=1; \
	$(SIGNOFF_RUN) $(B1_CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks $(B1_CHECKS) || status=1; \
	$(MAKE) handoff_b1 || status=1; \
	exit $$status

level_c0: $(C0_DEF) $(C0_GDS) c0_synth
	status=0; \
	$(MAKE) equiv_c0 || status=1; \
	$(SIGNOFF_RUN) $(C0_CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks $(C0_CHECKS) || status=1; \
	$(MAKE) handoff_c0 || status=1; \
	exit $$status

level_c1: $(C1_DEF) $(C1_GDS) c1_synth
	status=0; \
	$(MAKE) equiv_c1 || status=1; \
	$(SIGNOFF_RUN) $(C1_CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks $(C1_CHECKS) || status=1; \
	$(MAKE) handoff_c1 || status=1; \
	exit $$status

# The grade, the derivative and D0 are laid out in their own make runs once
# A0's floorplan stands, and signed off once A0's routed DEF, which their
# frozen tables read, stands too
layout_5600: $(FLOORPLAN_DEF)
	@$(G5600_MAKE) layout

layout_360: $(FLOORPLAN_DEF) c1_synth
	@$(D360_MAKE) layout

layout_d0: $(FLOORPLAN_DEF) d0_synth
	@$(D0_MAKE) layout eco eco_picture

level_5600: layout_5600 $(FINAL_DEF)
	status=0; \
	$(G5600_MAKE) grade_signoff SIGNOFF_SLOT=$(SIGNOFF_SLOT) || status=1; \
	$(MAKE) $(HANDOFF_DIR)/5600/views.done || status=1; \
	exit $$status

level_360: layout_360 $(FINAL_DEF)
	status=0; \
	$(D360_MAKE) derivative_signoff SIGNOFF_SLOT=$(SIGNOFF_SLOT) || status=1; \
	$(MAKE) $(HANDOFF_DIR)/360/views.done || status=1; \
	exit $$status

level_d0: layout_d0 $(FINAL_DEF)
	status=0; \
	$(D0_MAKE) revision_signoff SIGNOFF_SLOT=$(SIGNOFF_SLOT) || status=1; \
	$(MAKE) $(HANDOFF_DIR)/d0/views.done || status=1; \
	exit $$status

# B1 alone, after its layout: sign-off, the proofs and the own checks
.PHONY: b1_signoff
b1_signoff: $(B1_DEF) $(B1_GDS) b1_synth
	status=0; \
	$(MAKE) equiv_b1 || status=1; \
	$(SIGNOFF_RUN) $(B1_CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks $(B1_CHECKS) || status=1; \
	exit $$status

# C0 and C1 alone, after their layouts, as B1
.PHONY: c0_signoff c1_signoff
c0_signoff: $(C0_DEF) $(C0_GDS) c0_synth
	status=0; \
	$(MAKE) equiv_c0 || status=1; \
	$(SIGNOFF_RUN) $(C0_CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks $(C0_CHECKS) || status=1; \
	exit $$status

c1_signoff: $(C1_DEF) $(C1_GDS) c1_synth
	status=0; \
	$(MAKE) equiv_c1 || status=1; \
	$(SIGNOFF_RUN) $(C1_CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks $(C1_CHECKS) || status=1; \
	exit $$status

# Sign-off of a speed grade and its own checks, in the grade's build
grade_signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS)
	@test -n "$(GRADE)" || { echo "grade_signoff needs GRADE"; exit 1; }
	status=0; \
	$(SIGNOFF_RUN) $(CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) || status=1; \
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
	$(SIGNOFF_RUN) $(CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Revision D0
# ------------------------------------------------------------------------------
# d0_TARGET runs TARGET in D0's build, after A0's floorplan, whose outline
# and pins it keeps, and D0's synthesis, whose netlist it lays out
D0_MAKE = $(MAKE) --no-print-directory REVISION=D0

d0_%: FORCE
	@$(MAKE) --no-print-directory floorplan d0_synth
	@$(D0_MAKE) $*

# D0's bench on its patched copy, and its constraints on its synthesized
# netlist
.PHONY: d0_bench d0_signoff d0_idle_power revision_signoff idle_power
d0_bench: d0_sources
	signoff run $(D0_CONFIG) --only lock,design,bench --out build/signoff/d0-bench -j $(THREADS)

# Sign-off of D0 with its proofs, own checks and idle power, in its build
d0_signoff: FORCE
	@$(MAKE) --no-print-directory floorplan d0_synth
	@$(D0_MAKE) revision_signoff

revision_signoff: $(ECO_DEF) $(ECO_GDS)
	@test "$(REVISION)" = D0 || { echo "revision_signoff needs REVISION=D0"; exit 1; }
	status=0; \
	$(MAKE) equiv_d0 || status=1; \
	$(SIGNOFF_RUN) $(CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own_checks || status=1; \
	$(MAKE) idle_power || status=1; \
	exit $$status

# The macro gate check must fail on A0's floorplan, whose macros hang on
# the clock tree
.PHONY: macro_gates_probe
macro_gates_probe: $(FLOORPLAN_DEF)
	@mkdir -p build/own-gate-probe
	@if $(MAKE) --no-print-directory macro_gates CHECK_DEF=$(FLOORPLAN_DEF) CHECK_DIR=build/own-gate-probe \
	    > build/own-gate-probe/probe.log 2>&1; then \
	  cat build/own-gate-probe/probe.log; \
	  echo "FAIL macro_gates_probe: the macro gate check passed A0's floorplan"; exit 1; \
	fi
	@grep -q "^FAIL macro_gates" build/own-gate-probe/probe.log \
	  || { cat build/own-gate-probe/probe.log; echo "FAIL macro_gates_probe: the macro gate check did not run to its verdict"; exit 1; }
	@tail -n 2 build/own-gate-probe/probe.log
	@echo "PASS macro_gates_probe: the macro gate check failed on $(FLOORPLAN_DEF), as it must"

# Power of D0's layout at idle: the same level's power check on the idle
# phase that its bench adds at the end of the workload run, and the
# project's own check that no macro is clocked there
IDLE_POWER_DIR := build/signoff/d0-idle

d0_idle_power: FORCE
	@$(MAKE) --no-print-directory floorplan d0_synth
	@$(D0_MAKE) idle_power

idle_power: $(ECO_DEF)
	@test "$(REVISION)" = D0 || { echo "idle_power needs REVISION=D0"; exit 1; }
	signoff run $(CONFIG) --only power -D layout=$(ECO_DIR) -D power_from=idle_start_ns -D power_to=idle_end_ns \
	  --out $(IDLE_POWER_DIR) -j $(THREADS)
	@mkdir -p build/own-d0
	python3 scripts/macro_idle_power.py --instances $(IDLE_POWER_DIR)/power/instances.tsv \
	  --report $(IDLE_POWER_DIR)/report.json --output build/own-d0/macro_idle_power.rpt

# The idle check must fail on a copy of D0's layout whose macro gates are
# held open, so that every macro is clocked at idle
GATES_OPEN_DIR := build/d0-gates-open

.PHONY: d0_idle_power_probe idle_power_probe
d0_idle_power_probe: FORCE
	@$(MAKE) --no-print-directory floorplan d0_synth
	@$(D0_MAKE) idle_power_probe

idle_power_probe: $(ECO_DEF)
	@test "$(REVISION)" = D0 || { echo "idle_power_probe needs REVISION=D0"; exit 1; }
	@mkdir -p $(GATES_OPEN_DIR)
	@env $(PNR_VIEW_ENV) PROBE_SOURCE=$(ECO_DEF) PROBE_DEF=$(GATES_OPEN_DIR)/final.def \
	  $(PNR_VIEW) flow/gates_open_probe.tcl > $(GATES_OPEN_DIR)/probe.log 2>&1 || { tail -n 5 $(GATES_OPEN_DIR)/probe.log; exit 1; }
	@tail -n 1 $(GATES_OPEN_DIR)/probe.log
	@cp $(ECO_GDS) $(GATES_OPEN_DIR)/final.gds
	signoff run $(CONFIG) --only power -D layout=$(GATES_OPEN_DIR) -D power_from=idle_start_ns -D power_to=idle_end_ns \
	  --out build/signoff/d0-gates-open -j $(THREADS)
	@if python3 scripts/macro_idle_power.py --instances build/signoff/d0-gates-open/power/instances.tsv \
	    --report build/signoff/d0-gates-open/report.json --output $(GATES_OPEN_DIR)/macro_idle_power.rpt \
	    > $(GATES_OPEN_DIR)/check.log 2>&1; then \
	  cat $(GATES_OPEN_DIR)/check.log; \
	  echo "FAIL idle_power_probe: the idle power check passed a layout whose macro gates are held open"; exit 1; \
	fi
	@cat $(GATES_OPEN_DIR)/check.log
	@grep -q "^FAIL macro_idle_power: [0-9]* of 13 macros draw" $(GATES_OPEN_DIR)/check.log \
	  || { echo "FAIL idle_power_probe: the idle power check did not run to its verdict"; exit 1; }
	@echo "PASS idle_power_probe: the idle power check failed on $(GATES_OPEN_DIR)/final.def, as it must"

# ------------------------------------------------------------------------------
# Cleaning
# ------------------------------------------------------------------------------
CLEAN_DIRS += build/fe/synth build/fe/equiv build/signoff $(PNR_DIR)

clean:
	rm -rf $(CLEAN_DIRS)

# ==============================================================================
# d360.mk
# Settings of the derivative 360 build
# ==============================================================================

# The derivative is C1's synthesized netlist laid out again in a 4:1 slot of
# A0's height (the architecture plan, section 14), at the B0 limits from the
# start, as the grade was. Its stages are A0's scripts with the settings
# below; its own files are the floorplan targets, the spare placement and the
# configuration.
D360_DIR           := build/d360
D360_PNR_DIR       := $(D360_DIR)/pnr
D360_CONFIG        := signoff/linosa_sce_360.toml
D360_NETLIST       := $(D360_PNR_DIR)/final.v
D360_SYNTH_NETLIST := build/c1/synth/linosa_sce.v
D360_DESIGN        := designs/linosa_sce_c1.json
D360_RTL_FILES      = $(C1_RTL_FILES)
D360_WIDTH         := 359.64

# The static IR sources of the derivative's sign-off are generated from its
# floorplan's grid; the check regenerates them and compares
D360_POWER       := signoff/linosa_sce_360.power.toml
D360_POWER_ARGS   = --def $(D360_PNR_DIR)/1_floorplan.def --title "the derivative 360's outline, 359.64 x 89.91 um"

.PHONY: power_sources_360 power_sources_360_check
power_sources_360:
	python3 scripts/ir_sources.py $(D360_POWER_ARGS) --out $(D360_POWER)

power_sources_360_check:
	@mkdir -p $(D360_DIR)
	@python3 scripts/ir_sources.py $(D360_POWER_ARGS) --out $(D360_DIR)/power.toml
	@sed -i 's|^# $(notdir $(D360_DIR)/power.toml)$$|# $(notdir $(D360_POWER))|' $(D360_DIR)/power.toml
	@cmp -s $(D360_DIR)/power.toml $(D360_POWER) \
	  || { diff $(D360_POWER) $(D360_DIR)/power.toml | head -n 10; echo "FAIL power_sources_360: $(D360_POWER) differs from its grid"; exit 1; }
	@echo "PASS power_sources_360: $(D360_POWER) is the list of $(D360_PNR_DIR)/1_floorplan.def"

ifeq ($(DERIVATIVE),360)

# ------------------------------------------------------------------------------
# Folders and constraints
# ------------------------------------------------------------------------------
CONFIG         := $(D360_CONFIG)
SYNTH_DIR      := $(D360_DIR)/fe/synth
LAYOUT_NETLIST := $(D360_SYNTH_NETLIST)
PNR_DIR        := $(D360_PNR_DIR)
PNR_SDC        := constraints/func.sdc constraints/b0.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Pins are queried from A0's floorplan, with the east pins moved to the
# derivative's east edge at their released y
OUTLINE_SOURCE := build/pnr/1_floorplan.def
OUTLINE_FILE   := $(PNR_DIR)/outline.tcl

$(OUTLINE_FILE): $(OUTLINE_SOURCE) flow/outline_query.tcl
	@mkdir -p $(@D)
	@env $(PNR_VIEW_ENV) OUTLINE_SOURCE=$(OUTLINE_SOURCE) OUTLINE_FILE=$@ OUTLINE_WIDTH=$(D360_WIDTH) \
	  $(PNR_VIEW) flow/outline_query.tcl > $(@D)/outline.log 2>&1 || { tail -n 5 $(@D)/outline.log; exit 1; }
	@tail -n 1 $(@D)/outline.log

$(PNR_DIR)/1_floorplan.hash: | $(OUTLINE_FILE)

# Zones and the stacked buffers; spare groups and ID pairs are placed and
# fixed at the end of the floorplan, under dont_touch
PNR_FLOORPLAN_INPUTS   = flow/d360_floorplan.tcl flow/spares.tcl
PNR_FLOORPLAN_SETTINGS = FLOORPLAN_SETTINGS=flow/d360_floorplan.tcl POST_FLOORPLAN_TCL=flow/spares.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The grade's port clock plan, which held port-register skew to 27.8 ps at the
# B0 hold margin where A0's plan left 40.2 ps against 41.6: 8 ps lead, taps
# fed within 30 um, two taps a tree net, LVT port buffers and an 8 ps hold
# margin, with the tree built on the extraction rules' estimate. The macro
# leads stay A0's 60 ps, since the period is A0's.
PNR_CTS_SETTINGS = \
  CLOCK_TREE_SLEW=40 \
  CLOCK_ESTIMATE_TCL=$(PNR_CLOCK_ESTIMATE_HOOK) \
  PORT_LEAD=8 \
  PORT_TAP_REACH=30 \
  TAPS_PER_NET=2 \
  PORT_BUFFER_CELL=BUFx4_ASAP7_75t_L \
  HOLD_MARGIN=8

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# As the grade: routed wires read by the tables, as sign-off reads them, and
# the last repair holding data nets 10% under the 90 ps limit
PNR_ROUTE_SETTINGS = HOLD_MARGIN=8 ROUTED_AIM=tables PORT_LEAD=8 PORT_SKEW_AIM=12 \
  ROUTED_REPAIR_TCL=tools/pnr_routed_repair_hook.tcl ROUTED_SLEW_GUARD=10 \
  CLOCK_MOVE_SINKS=1 CLOCK_SLEW_ROUNDS=8 CLOCK_SLEW_AFTER_SKEW=1

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# A0's scale: 1200 pixels for 449.55 um
PICTURE_WIDTH := 960

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
EARLY_DIR          := build/signoff/early-360
CHECK_DIR          := build/own-360
CHECK_LAYOUT_DIR   := $(PNR_DIR)
CHECK_SPEF         := build/signoff/linosa_sce_360/parasitics/SS.spef
CHECK_SDC          := $(PNR_SDC)
CHECK_BENCH_REPORT := build/signoff/linosa_sce_360/report.json
CHECK_RTL           = $(C1_RTL_FILES)
CHECK_DESIGN       := $(D360_DESIGN)
CHECK_PROBES        = $(C1_DIR)/tb/sce_probes.sv
CHECK_RTL_CELLS     = $(CHECK_CELL_MODELS)
# No ECO size goal takes the spares off, since the derivative is no ECO
SPARE_CONFIG       :=
CHECK_FLOORPLAN_TARGETS := flow/d360_checks.tcl

endif

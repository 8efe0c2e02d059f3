# ==============================================================================
# grades.mk
# Settings of the 5600 speed grade build
# ==============================================================================

# The grade is the frozen RTL built again at the DFI clock of a DDR5-5600
# controller, in A0's outline and pin order, at the B0 margin policy. It uses
# A0's stage scripts; only the settings below differ.
ifeq ($(GRADE),5600)

# ------------------------------------------------------------------------------
# Folders and constraints
# ------------------------------------------------------------------------------
CONFIG    := signoff/linosa_sce_5600.toml
SYNTH_DIR := build/g5600/fe/synth
PNR_DIR   := build/g5600/pnr

# core_clk at 714 ps, read by constraints/func.sdc; the B0 limits follow
CORE_PERIOD := 714
export CORE_PERIOD
PNR_SDC   := constraints/func.sdc constraints/b0.sdc
SYNTH_SDC := constraints/func.sdc constraints/b0.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Outline and pins are queried from A0's floorplan, so that the grade drops
# into the same slot on the die
OUTLINE_SOURCE := build/pnr/1_floorplan.def
OUTLINE_FILE   := $(PNR_DIR)/outline.tcl

$(OUTLINE_FILE): $(OUTLINE_SOURCE) flow/outline_query.tcl
	@mkdir -p $(@D)
	@env $(PNR_VIEW_ENV) OUTLINE_SOURCE=$(OUTLINE_SOURCE) OUTLINE_FILE=$@ $(PNR_VIEW) flow/outline_query.tcl \
	  > $(@D)/outline.log 2>&1 || { tail -n 5 $(@D)/outline.log; exit 1; }
	@tail -n 1 $(@D)/outline.log

$(PNR_DIR)/1_floorplan.hash: | $(OUTLINE_FILE)

# ------------------------------------------------------------------------------
# Synthesis and placement
# ------------------------------------------------------------------------------
# SLVT is left to the layout's repair, which takes it only on failing paths,
# so that the share stays far below the 35% limit
SYNTH_VTS := RVT LVT
PNR_VT    := R L SL

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Macro leads: the lookup and buffer macros keep A0's 60 ps, which covers
# their hold. The length store's address path is the one that fails at 714 ps,
# and its read paths keep over 200 ps, so its lead is halved.
#
# Port registers: the sign-off skew limit falls to 35.7 ps (5% of 714 ps). At
# A0's 20 ps lead the port taps came out 18 to 43 ps ahead of the mean of the
# port registers, and the gated ones 5 to 12 ps behind it, in run g5600-1. The
# lead is cut to 8 ps and the hold margin raised to 8 ps for the port hold
# buffers that it costs. Taps are fed within 30 um, where A0 allowed 60 um
# (the farthest taps came out the earliest), and a tree net feeds at most two
# taps, since eight taps on one leaf net gave it 76 ps of transition.
#
# The port buffers are LVT: the path from m_len_ready into the skid register
# keeps the top's 450 ps and has 264 ps left at 714 ps.
#
# SLVT clock gates would make the skew of their banks differ by corner, so
# the repairs keep to RVT and LVT gates.
#
# The tree and its taps are built on estimates from the kit's extraction
# rules, which agree with the routed extraction within 1 ps on average, so
# that clock-net transition meets 60 ps as built and the route stage's sizing
# is a guard only (run g5600-clock-estimate).
PNR_CTS_SETTINGS = \
  CLOCK_TREE_SLEW=40 \
  CLOCK_ESTIMATE_TCL=$(PNR_CLOCK_ESTIMATE_HOOK) \
  MACRO_LEADS="fakeram_256x128 60 fakeram_256x64 60 fakeram7_256x32 30" \
  PORT_LEAD=8 \
  PORT_TAP_REACH=30 \
  TAPS_PER_NET=2 \
  PORT_BUFFER_CELL=BUFx4_ASAP7_75t_L \
  CLOCK_DONT_USE="*/ICG*_ASAP7_75t_SL" \
  HOLD_MARGIN=8

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Detailed routing waits for a global route within 10% of the period
ROUTE_SLACK_FLOOR := -71
# Routed wires are read by the tables alone, as sign-off reads them, where
# A0's route stage reads them with crosstalk (run crosstalk)
#
# The last repair on extracted wires holds data nets 10% under the 90 ps
# limit, since the router's extraction read one detoured net at 86.9 ps where
# sign-off read 91.3 ps (run g5600-4).
#
# A tree buffer at its largest size that is still over the aim hands the far
# side of its loads to a second buffer (CLOCK_SPLIT): on the claim-spill
# netlist a BUFx24 drove loads 80 um apart at 70.6 ps (run mends-4). The
# port skew repair moves no tap to more than 12 ps after its aim, and puts a
# BUFx4 in front of a tap that no tree net within reach serves (flow/clock.tcl,
# repair_port_skew).
PNR_ROUTE_SETTINGS = HOLD_MARGIN=8 ROUTED_AIM=tables PORT_LEAD=8 PORT_SKEW_AIM=12 \
  ROUTED_REPAIR_TCL=tools/pnr_routed_repair_hook.tcl ROUTED_SLEW_GUARD=5 \
  CLOCK_MOVE_SINKS=1 CLOCK_SLEW_ROUNDS=8 CLOCK_SLEW_AFTER_SKEW=1 \
  ROUTED_SETUP_MARGIN=10 CLOCK_SPLIT=1 PORT_SKEW_LATE_LIMIT=12 PORT_DELAY_CELL=BUFx4_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
# Clock slew and port skew read the grade's constraints, so the skew limit is
# 5% of 714 ps
EARLY_DIR          := build/signoff/early-5600
CHECK_DIR          := build/own-5600
CHECK_LAYOUT_DIR   := $(PNR_DIR)
CHECK_SPEF         := build/signoff/linosa_sce_5600/parasitics/SS.spef
CHECK_SDC          := $(PNR_SDC)
CHECK_BENCH_REPORT := build/signoff/linosa_sce_5600/report.json

endif

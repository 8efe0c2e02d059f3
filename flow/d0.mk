# ==============================================================================
# d0.mk
# Revision D0: gated macro clocks, laid out again in A0's outline
# ==============================================================================

# D0 is C1's function with the clock of each macro gated by its access (the
# architecture plan, section 15), so its patches go on top of C1's. Its
# synthesized netlist is laid out again in A0's outline, pin order and macro
# places at the B0 limits, as the grade was, with the derivative's spare
# placement. Its stages are A0's scripts with the settings below; the
# Makefile makes its sources.
D0_PNR_DIR := build/d0/pnr
D0_ECO_DIR := build/d0/eco
D0_CONFIG  := signoff/linosa_sce_d0.toml
D0_NETLIST := $(D0_ECO_DIR)/final.v

ifeq ($(REVISION),D0)

# ------------------------------------------------------------------------------
# Folders and constraints
# ------------------------------------------------------------------------------
CONFIG         := $(D0_CONFIG)
SYNTH_DIR      := build/d0/fe/synth
LAYOUT_NETLIST := build/d0/synth/linosa_sce.v
PNR_DIR        := $(D0_PNR_DIR)
PNR_SDC        := constraints/func.sdc constraints/b0.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Outline and pins are queried from A0's floorplan, as the grade's are
OUTLINE_SOURCE := build/pnr/1_floorplan.def
OUTLINE_FILE   := $(PNR_DIR)/outline.tcl

$(OUTLINE_FILE): $(OUTLINE_SOURCE) flow/outline_query.tcl
	@mkdir -p $(@D)
	@env $(PNR_VIEW_ENV) OUTLINE_SOURCE=$(OUTLINE_SOURCE) OUTLINE_FILE=$@ $(PNR_VIEW) flow/outline_query.tcl \
	  > $(@D)/outline.log 2>&1 || { tail -n 5 $(@D)/outline.log; exit 1; }
	@tail -n 1 $(@D)/outline.log

$(PNR_DIR)/1_floorplan.hash: | $(OUTLINE_FILE)

# Spare groups and ID pairs are placed and fixed at the end of the floorplan
# under dont_touch, as on the derivative, and then each macro's clock gate
# beside its macro's clock pin
PNR_FLOORPLAN_INPUTS   = flow/d0_floorplan.tcl flow/spares.tcl flow/macro_gates.tcl
PNR_FLOORPLAN_SETTINGS = POST_FLOORPLAN_TCL=flow/d0_floorplan.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The derivative's port clock plan at A0's period: 8 ps lead, taps fed within
# 30 um, two taps a tree net, LVT port buffers and an 8 ps hold margin, with
# the tree built on the extraction rules' estimate. Each macro keeps A0's
# 60 ps lead, now taken at its clock pin behind the gate: the tap feeds the
# gate's input, and the tap is chosen by the arrival at the macro pin. The
# gate's input needs the lead plus the gate's delay (about 110 ps ahead of
# the registers). Within A0's 60 um reach and at two taps a tree net, the
# east macros found no such net (run d0-1), so the macro taps reach 80 um
# and share a tree net without bound (runs d0-3 and d0-6: at 100 um the
# trunk net that fed four taps ended at 60.6 ps). As on the grade and the
# derivative, the leaves are built to 40 ps: on the netlist with the
# zero-length string counts the tree built to 50 ps came out some 70 ps later
# at the port registers than its estimate, with trunk nets at 66 to 82 ps
# (run mends-3).
PNR_CTS_SETTINGS = \
  CLOCK_TREE_SLEW=40 \
  CLOCK_ESTIMATE_TCL=$(PNR_CLOCK_ESTIMATE_HOOK) \
  MACRO_TAP_REACH=80 \
  MACRO_TAPS_PER_NET=0 \
  PORT_LEAD=8 \
  PORT_TAP_REACH=30 \
  TAPS_PER_NET=2 \
  PORT_BUFFER_CELL=BUFx4_ASAP7_75t_L \
  HOLD_MARGIN=8

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# As the grade and the derivative: routed wires read by the tables, as
# sign-off reads them, and the last repair holding data nets 10% under the
# 90 ps limit
#
# The clock-net repair after routing may move a register sink towards its
# gate where the tree builder already gave the gate its largest size, takes
# eight rounds, and runs again after the port taps move, which load their
# new tree nets: run d0-3 ended with a register gate's copy at 63.8 ps and
# a trunk net at 60.6 ps, and run d0-6 with a leaf net at 60.3 ps after
# the port taps moved. The port skew repair feeds at most two port taps from
# one tree net, as the tree stage does (run mends-3: five taps on one leaf
# net left their registers 45 ps late).
PNR_ROUTE_SETTINGS = HOLD_MARGIN=8 ROUTED_AIM=tables PORT_LEAD=8 PORT_SKEW_AIM=12 \
  ROUTED_REPAIR_TCL=tools/pnr_routed_repair_hook.tcl ROUTED_SLEW_GUARD=10 \
  CLOCK_MOVE_SINKS=1 CLOCK_SLEW_ROUNDS=8 CLOCK_SLEW_AFTER_SKEW=1 PORT_REPAIR_TAPS_PER_NET=2

# ------------------------------------------------------------------------------
# ECO on the routed layout
# ------------------------------------------------------------------------------
# On the routed layout of run d0-3 sign-off read eight pins of scan_en's
# buffer tree at 90.2 to 102.3 ps at SS, which the route stage's last repair
# had left at its limits, and a repair on global routes held 20% under the
# limit left three (run d0-4). B0's scripted ECO, which repairs hold and
# transition on a routed database, mends them on D0's routed layout.
ECO_DIR := $(D0_ECO_DIR)

# The repair margin is 20% here: on the mended RTL's layout sign-off read a
# scan enable buffer's input at 93.0 ps after the ECO had held data nets
# under 81 ps by the flow's extraction, a net read lighter as in run g5600-4
ECO_SETTINGS = ECO_SLEW_MARGIN=20

# The picture of the ECO's layout, at A0's scale
D0_PICTURE := $(D0_ECO_DIR)/reports/final.png

$(D0_PICTURE): $(D0_ECO_DIR)/final.def flow/picture.tcl flow/picture_scale.py
	@mkdir -p $(@D)
	@env $(PNR_VIEW_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(D0_ECO_DIR)/final.def PICTURE=$(@D)/final_full.png \
	  $(PNR_VIEW) flow/picture.tcl > $(@D)/final_picture.log 2>&1
	@klayout -zz -rd source=$(@D)/final_full.png -rd target=$@ -rd width=$(PICTURE_WIDTH) -r flow/picture_scale.py

.PHONY: eco_picture
eco_picture: $(D0_PICTURE)

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
EARLY_DIR          := build/signoff/early-d0
CHECK_DIR          := build/own-d0
CHECK_LAYOUT_DIR   := $(D0_ECO_DIR)
CHECK_CHAINS       := $(D0_PNR_DIR)/scan_chains.txt
CHECK_SPEF         := build/signoff/linosa_sce_d0/parasitics/SS.spef
CHECK_SDC          := $(PNR_SDC)
CHECK_BENCH_REPORT := build/signoff/linosa_sce_d0/report.json
CHECK_RTL           = $(D0_RTL_FILES)
CHECK_DESIGN       := designs/linosa_sce_d0.json
CHECK_PROBES        = build/d0/tb/sce_probes.sv
CHECK_RTL_CELLS     = $(CHECK_CELL_MODELS)
SPARE_CONFIG       :=
SPARE_NETLIST      := build/d0/synth/linosa_sce.v

endif

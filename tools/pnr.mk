# ==============================================================================
# pnr.mk
# Layout stages run by laypnr, layout checks and pictures
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs and tools
# ------------------------------------------------------------------------------
# Routing results follow the router's thread count, so the stages that route
# keep eight whatever THREADS is; the released layouts were routed so
THREADS       ?= 4
ROUTE_THREADS ?= 8
PNR_TOOL      ?= laypnr
VIEW_TOOL     ?= openroad
PNR_DIR       ?= build/pnr
PNR_NETLIST   ?= build/synth/linosa_sce.v
PNR_SDC       ?= constraints/func.sdc
PNR_VT        ?= R L
PNR_TOP       ?= M7
PLACE_DENSITY ?= 0.60
PICTURE_WIDTH ?= 1200

FLOORPLAN_DEF  = $(PNR_DIR)/1_floorplan.def
PLACED_DEF     = $(PNR_DIR)/2_place.def
PLACED_NETLIST = $(PNR_DIR)/2_place.v
ROUTED_DEF     = $(PNR_DIR)/5_route.def
FINAL_DEF      = $(PNR_DIR)/final.def
FINAL_GDS      = $(PNR_DIR)/final.gds
FINAL_NETLIST  = $(PNR_DIR)/final.v

# Detailed routing waits for a global route whose worst setup slack, by the
# tables alone, is above this floor in ps (10% of the core_clk period)
ROUTE_SLACK_FLOOR ?= -83

PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7
PNR_LIB      = $(PNR_PLATFORM)/lib/NLDM
PNR_MACROS   = fakeram_256x128 fakeram_256x64 fakeram7_256x32

# Slow corner for setup; the fast one joins for hold from the clock tree on
PNR_LIB_FILES = \
  $(foreach vt,$(PNR_VT),\
    $(PNR_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(PNR_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(PNR_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
    $(PNR_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
    $(PNR_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(PNR_MACROS),$(PNR_LIB)/$(macro).lib)

PNR_FAST_LIB_FILES = \
  $(foreach vt,$(PNR_VT),\
    $(PNR_LIB)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
    $(PNR_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
    $(PNR_LIB)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
    $(PNR_LIB)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib \
    $(PNR_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz) \
  $(foreach macro,$(PNR_MACROS),$(PNR_LIB)/$(macro).lib)

PNR_LEFS = \
  $(foreach vt,$(filter-out R,$(PNR_VT)),$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(PNR_MACROS),$(PNR_PLATFORM)/lef/$(macro).lef)

PNR_TYPICAL_LIB_FILES = \
  $(foreach vt,$(PNR_VT),\
    $(PNR_LIB)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
    $(PNR_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
    $(PNR_LIB)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
    $(PNR_LIB)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib \
    $(PNR_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz) \
  $(foreach macro,$(PNR_MACROS),$(PNR_LIB)/$(macro).lib)

# Cell layouts for the GDS; the macros ship an abstract only
PNR_GDS_FILES = $(foreach vt,$(PNR_VT),$(PNR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PNR_FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Settings passed to the flow scripts
# ------------------------------------------------------------------------------
PNR_ENV = \
  DESIGN_NAME=linosa_sce \
  PLATFORM_DIR=$(PNR_PLATFORM) \
  TECH_LEF=$(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  SC_LEF=$(PNR_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  ADDITIONAL_LEFS="$(strip $(PNR_LEFS))" \
  LIB_FILES="$(strip $(PNR_LIB_FILES))" \
  FAST_LIB_FILES="$(if $(filter-out 1_% 2_%,$(@F)),$(strip $(PNR_FAST_LIB_FILES)))" \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
  SDC_FILE="$(PNR_SDC)" \
  RESULTS_DIR=$(PNR_DIR) \
  REPORTS_DIR=$(PNR_DIR)/reports \
  PLACE_SITE=asap7sc7p5t \
  TAP_CELL_NAME=TAPCELL_ASAP7_75t_R \
  TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_R L" \
  TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_R H" \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
  MAKE_TRACKS=$(PNR_PLATFORM)/openRoad/make_tracks.tcl \
  SET_RC_TCL=$(PNR_PLATFORM)/setRC.tcl \
  MIN_ROUTING_LAYER=M2 \
  MIN_CLK_ROUTING_LAYER=M4 \
  MAX_ROUTING_LAYER=$(PNR_TOP) \
  PLACE_DENSITY=$(PLACE_DENSITY) \
  PRE_GLOBAL_PLACE_TCL=tools/pnr_place_hook.tcl \
  POST_DETAIL_PLACE_TCL=tools/pnr_congestion_hook.tcl \
  PRE_CTS_TCL=tools/pnr_cts_hook.tcl \
  PRE_GLOBAL_ROUTE_TCL=tools/pnr_route_hook.tcl \
  POST_DETAIL_ROUTE_TCL=tools/pnr_routed_hook.tcl \
  PRE_FINAL_TCL=tools/pnr_finish_hook.tcl \
  WRITE_GDS_TCL=tools/pnr_gds_hook.tcl \
  RCX_RULES=$(PNR_PLATFORM)/rcx_patterns.rules \
  FILL_CELLS="$(PNR_FILL_CELLS)" \
  KLAYOUT_TECH_FILE=$(PNR_PLATFORM)/KLayout/asap7.lyt \
  GDS_FILES="$(PNR_GDS_FILES)" \
  GDS_ALLOW_EMPTY="fakeram.*" \
  FINAL_DEF=$(FINAL_DEF) \
  FINAL_GDS=$(FINAL_GDS) \
  $(if $(CORE_PERIOD),CORE_PERIOD=$(CORE_PERIOD)) \
  $(if $(OUTLINE_FILE),OUTLINE_FILE=$(OUTLINE_FILE))

# --no-guess stops a stage at a constraint that matches nothing, or at any
# other input that the tool would drop or guess. The macros have one typical
# view, read once for each corner (STA-1140), and the kit's fast libraries
# split the XOR and XNOR arcs by other conditions than the slow ones (STA-1122).
# With both corners loaded, the end checks take the slow one (STA-1556).
# PNR_RUN_WITH takes extra settings for one stage; the thread count follows,
# apart, because it changes no result but detailed routing's. A build's own
# settings of a stage (PNR_FLOORPLAN_SETTINGS, PNR_PLACE_SETTINGS,
# PNR_CTS_SETTINGS, PNR_ROUTE_SETTINGS) join that stage's run and its hash,
# and the files that a build's floorplan settings name join its inputs
# (PNR_FLOORPLAN_INPUTS).
# A build that estimates its tree's wires from the extraction rules names
# this hook in its tree stage settings (CLOCK_ESTIMATE_TCL), which then joins
# that stage's hash.
PNR_CLOCK_ESTIMATE_HOOK = tools/pnr_clock_estimate_hook.tcl

PNR_RUN_WITH = env $(PNR_ENV) $(1) $(PNR_TOOL) --no-guess --allow STA-1140,STA-1122,STA-1556 \
  -no_init -no_splash -exit
PNR_RUN = $(call PNR_RUN_WITH,) -threads $(THREADS)

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------
# A stage runs again only when the hash of its inputs changes: the stamp is
# rewritten only then, so make's time stamps follow content, not touches.
# The hash leaves out the thread count; the route stage counts its own, and
# its slack floor.
PNR_FLOW_COMMON   = flow/common.tcl flow/scan.tcl
FLOORPLAN_INPUTS  = $(PNR_FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl $(PNR_NETLIST) $(PNR_SDC) $(OUTLINE_FILE) \
                    $(PNR_FLOORPLAN_INPUTS)
PLACE_INPUTS      = $(PNR_FLOW_COMMON) flow/place.tcl tools/pnr_place_hook.tcl tools/pnr_congestion_hook.tcl \
                    $(PNR_DIR)/1_floorplan.odb $(PNR_SDC)
CTS_INPUTS        = $(PNR_FLOW_COMMON) flow/cts.tcl flow/clock.tcl tools/pnr_cts_hook.tcl $(PNR_DIR)/2_place.odb \
                    $(PNR_DIR)/2_place_chains.txt $(PNR_SDC) $(if $(findstring $(PNR_CLOCK_ESTIMATE_HOOK),$(PNR_CTS_SETTINGS)),$(PNR_CLOCK_ESTIMATE_HOOK))
ROUTE_INPUTS      = $(PNR_FLOW_COMMON) flow/route.tcl flow/clock.tcl tools/pnr_route_hook.tcl tools/pnr_routed_hook.tcl \
                    tools/pnr_routed_repair_hook.tcl \
                    $(PNR_DIR)/3_cts.odb $(PNR_SDC)
FINISH_INPUTS     = $(PNR_FLOW_COMMON) flow/finish.tcl tools/pnr_finish_hook.tcl tools/pnr_gds_hook.tcl \
                    $(PNR_DIR)/5_route.odb $(PNR_SDC) \
                    $(PNR_GDS_FILES) $(PNR_PLATFORM)/KLayout/asap7.lyt
PNR_TOOL_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)

define pnr_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(call PNR_RUN_WITH,) $(PNR_TOOL_VERSION) $(2)'; } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

$(PNR_DIR)/1_floorplan.hash: pnr_force | $(PNR_NETLIST)
	$(call pnr_stamp,$(FLOORPLAN_INPUTS),$(PNR_FLOORPLAN_SETTINGS))

$(PNR_DIR)/2_place.hash: pnr_force $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stamp,$(PLACE_INPUTS),$(PNR_PLACE_SETTINGS))

$(PNR_DIR)/3_cts.hash: pnr_force $(PNR_DIR)/2_place.odb
	$(call pnr_stamp,$(CTS_INPUTS),$(PNR_CTS_SETTINGS))

$(PNR_DIR)/5_route.hash: pnr_force $(PNR_DIR)/3_cts.odb
	$(call pnr_stamp,$(ROUTE_INPUTS),ROUTE_SLACK_FLOOR=$(ROUTE_SLACK_FLOOR) ROUTE_THREADS=$(ROUTE_THREADS) $(PNR_ROUTE_SETTINGS))

$(PNR_DIR)/final.hash: pnr_force $(PNR_DIR)/5_route.odb
	$(call pnr_stamp,$(FINISH_INPUTS))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
.DELETE_ON_ERROR:

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.hash
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	@rm -f $@ $(FLOORPLAN_DEF)
	@echo "floorplan: $(PNR_TOOL) flow/floorplan.tcl, log in $(PNR_DIR)/logs/1_floorplan.log"
	@$(call PNR_RUN_WITH,$(PNR_FLOORPLAN_SETTINGS)) -threads $(THREADS) -log $(PNR_DIR)/logs/1_floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -n 20 $(PNR_DIR)/logs/1_floorplan.log; exit 1; }

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/2_place.hash
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	@rm -f $@ $(PLACED_DEF) $(PLACED_NETLIST)
	@echo "place: $(PNR_TOOL) flow/place.tcl, log in $(PNR_DIR)/logs/2_place.log"
	@$(call PNR_RUN_WITH,$(PNR_PLACE_SETTINGS)) -threads $(THREADS) -log $(PNR_DIR)/logs/2_place.log flow/place.tcl > /dev/null \
	  || { tail -n 20 $(PNR_DIR)/logs/2_place.log; exit 1; }

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/3_cts.hash
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	@rm -f $@ $(PNR_DIR)/3_cts.def $(PNR_DIR)/3_cts.v
	@echo "cts: $(PNR_TOOL) flow/cts.tcl, log in $(PNR_DIR)/logs/3_cts.log"
	@$(call PNR_RUN_WITH,$(PNR_CTS_SETTINGS)) -threads $(THREADS) -log $(PNR_DIR)/logs/3_cts.log flow/cts.tcl > /dev/null \
	  || { tail -n 20 $(PNR_DIR)/logs/3_cts.log; exit 1; }

# Global route, its repair and detailed route run in one session, which
# stops ahead of detailed routing on overflow or on a slack below the floor.
$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.hash
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	@rm -f $@ $(ROUTED_DEF) $(PNR_DIR)/5_route.v $(PNR_DIR)/4_groute.odb $(PNR_DIR)/4_groute.def $(PNR_DIR)/4_groute.v
	@echo "route: $(PNR_TOOL) flow/route.tcl, log in $(PNR_DIR)/logs/5_route.log"
	@$(call PNR_RUN_WITH,ROUTE_SLACK_FLOOR=$(ROUTE_SLACK_FLOOR) $(PNR_ROUTE_SETTINGS)) -threads $(ROUTE_THREADS) -log $(PNR_DIR)/logs/5_route.log flow/route.tcl > /dev/null \
	  || { tail -n 20 $(PNR_DIR)/logs/5_route.log; exit 1; }

$(PNR_DIR)/final.odb: $(PNR_DIR)/final.hash
	@mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	@rm -f $@ $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)
	@echo "finish: $(PNR_TOOL) flow/finish.tcl, log in $(PNR_DIR)/logs/6_finish.log"
	@$(PNR_RUN) -log $(PNR_DIR)/logs/6_finish.log flow/finish.tcl > /dev/null \
	  || { tail -n 20 $(PNR_DIR)/logs/6_finish.log; exit 1; }

$(FLOORPLAN_DEF): $(PNR_DIR)/1_floorplan.odb
$(PLACED_DEF) $(PLACED_NETLIST): $(PNR_DIR)/2_place.odb
$(ROUTED_DEF): $(PNR_DIR)/5_route.odb
$(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST): $(PNR_DIR)/final.odb

.PHONY: floorplan place cts route finish check_floorplan picture pnr_force
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/5_route.odb
finish: $(PNR_DIR)/final.odb $(PNR_DIR)/reports/final.png

# ------------------------------------------------------------------------------
# Own checks and pictures
# ------------------------------------------------------------------------------
PNR_VIEW_ENV = \
  TECH_LEF=$(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  SC_LEF=$(PNR_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  ADDITIONAL_LEFS="$(strip $(PNR_LEFS))" \
  MAX_ROUTING_LAYER=$(PNR_TOP)

PNR_VIEW = $(VIEW_TOOL) -no_init -no_splash -exit

check_floorplan: $(FLOORPLAN_DEF) $(PLACED_DEF)
	@env $(PNR_VIEW_ENV) $(if $(CHECK_FLOORPLAN_TARGETS),FLOORPLAN_TARGETS=$(CHECK_FLOORPLAN_TARGETS)) STAGE=floorplan \
	  LAYOUT_DEF=$(FLOORPLAN_DEF) $(PNR_VIEW) scripts/check_floorplan.tcl
	@env $(PNR_VIEW_ENV) $(if $(CHECK_FLOORPLAN_TARGETS),FLOORPLAN_TARGETS=$(CHECK_FLOORPLAN_TARGETS)) STAGE=place \
	  LAYOUT_DEF=$(PLACED_DEF) $(PNR_VIEW) scripts/check_floorplan.tcl

# The view tool draws every cell only at a fine scale; KLayout scales it down.
# The congestion picture marks the crowded places of the placement stage's
# trial route on the placed cells.
PNR_PICTURES = $(PNR_DIR)/reports/2_place.png $(PNR_DIR)/reports/2_place_congestion.png

$(PNR_DIR)/reports/final.png: $(FINAL_DEF) flow/picture.tcl flow/picture_scale.py
	@env $(PNR_VIEW_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) PICTURE=$(PNR_DIR)/reports/final_full.png \
	  $(PNR_VIEW) flow/picture.tcl > $(PNR_DIR)/logs/final_picture.log 2>&1
	@klayout -zz -rd source=$(PNR_DIR)/reports/final_full.png -rd target=$@ -rd width=$(PICTURE_WIDTH) -r flow/picture_scale.py

picture: $(PNR_PICTURES)

$(PNR_DIR)/reports/2_place.png: $(PLACED_DEF) flow/picture.tcl flow/picture_scale.py
	@env $(PNR_VIEW_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACED_DEF) PICTURE=$(PNR_DIR)/reports/2_place_full.png \
	  $(PNR_VIEW) flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1
	@klayout -zz -rd source=$(PNR_DIR)/reports/2_place_full.png -rd target=$@ -rd width=$(PICTURE_WIDTH) -r flow/picture_scale.py

$(PNR_DIR)/reports/2_place_congestion.png: $(PLACED_DEF) flow/congestion_picture.py
	@klayout -zz -rd layout_def=$(PLACED_DEF) -rd congestion_report=$(PNR_DIR)/reports/2_place_congestion.rpt \
	  -rd lef_files="$(PNR_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(strip $(PNR_LEFS))" \
	  -rd picture=$@ -rd picture_width=$(PICTURE_WIDTH) -r flow/congestion_picture.py

CLEAN_DIRS += $(PNR_DIR)

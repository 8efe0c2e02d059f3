# ==============================================================================
# handoff.mk
# Hand-off views of every revision, the grade and the derivative by laypnr
# ==============================================================================

# ------------------------------------------------------------------------------
# Revisions
# ------------------------------------------------------------------------------
# Each revision is a routed layout folder and the constraint files of each
# mode, read in the order given.
HANDOFF_DIR       ?= build/handoff
HANDOFF_A0_LAYOUT ?= $(PNR_DIR)
HANDOFF_B0_LAYOUT ?= $(or $(ECO_DIR),build/eco)
HANDOFF_B0_SDC    ?= constraints/b0.sdc

handoff_layout_a0 = $(HANDOFF_A0_LAYOUT)
handoff_func_a0   = constraints/func.sdc
handoff_shift_a0  = constraints/shift.sdc

handoff_layout_b0 = $(HANDOFF_B0_LAYOUT)
handoff_func_b0   = constraints/func.sdc $(HANDOFF_B0_SDC)
handoff_shift_b0  = constraints/shift.sdc $(HANDOFF_B0_SDC)

# B1 reads B0's files, and hands its scan chain list over too
HANDOFF_B1_LAYOUT ?= build/b1/eco
handoff_layout_b1 = $(HANDOFF_B1_LAYOUT)
handoff_func_b1   = constraints/func.sdc $(HANDOFF_B0_SDC)
handoff_shift_b1  = constraints/shift.sdc $(HANDOFF_B0_SDC)
handoff_chains_b1 = $(HANDOFF_B1_LAYOUT)/scan_chains.txt

# C0 and C1 as B1
HANDOFF_C0_LAYOUT ?= build/c0/eco
handoff_layout_c0 = $(HANDOFF_C0_LAYOUT)
handoff_func_c0   = constraints/func.sdc $(HANDOFF_B0_SDC)
handoff_shift_c0  = constraints/shift.sdc $(HANDOFF_B0_SDC)
handoff_chains_c0 = $(HANDOFF_C0_LAYOUT)/scan_chains.txt

HANDOFF_C1_LAYOUT ?= build/c1/eco
handoff_layout_c1 = $(HANDOFF_C1_LAYOUT)
handoff_func_c1   = constraints/func.sdc $(HANDOFF_B0_SDC)
handoff_shift_c1  = constraints/shift.sdc $(HANDOFF_B0_SDC)
handoff_chains_c1 = $(HANDOFF_C1_LAYOUT)/scan_chains.txt

# The grade reads B0's files, with its own core_clk period
HANDOFF_5600_LAYOUT ?= build/g5600/pnr
handoff_layout_5600 = $(HANDOFF_5600_LAYOUT)
handoff_func_5600   = constraints/func.sdc $(HANDOFF_B0_SDC)
handoff_shift_5600  = constraints/shift.sdc $(HANDOFF_B0_SDC)
handoff_period_5600 = 714

# The derivative reads B0's files, and hands its scan chain list and spare
# list over too
HANDOFF_360_LAYOUT ?= $(D360_PNR_DIR)
handoff_layout_360 = $(HANDOFF_360_LAYOUT)
handoff_func_360   = constraints/func.sdc $(HANDOFF_B0_SDC)
handoff_shift_360  = constraints/shift.sdc $(HANDOFF_B0_SDC)
handoff_chains_360 = $(HANDOFF_360_LAYOUT)/scan_chains.txt
handoff_spares_360 = scripts/spare_list.py

# D0 reads B0's files, and hands its scan chain list and spare list over
# too; its layout is the ECO's on its routed layout, with the routed
# layout's chains
HANDOFF_D0_LAYOUT ?= $(D0_ECO_DIR)
handoff_layout_d0 = $(HANDOFF_D0_LAYOUT)
handoff_func_d0   = constraints/func.sdc $(HANDOFF_B0_SDC)
handoff_shift_d0  = constraints/shift.sdc $(HANDOFF_B0_SDC)
handoff_chains_d0 = $(D0_PNR_DIR)/scan_chains.txt
handoff_spares_d0 = scripts/spare_list.py

# ------------------------------------------------------------------------------
# Views and sessions
# ------------------------------------------------------------------------------
# A Liberty view and parasitics for each corner, each in a session of its own
# and from constraints without driving cells; the abstract, the netlist, the
# GDS, the constraints of both modes as the layout reads them, and the pin
# order.
# A revision reads the libraries of the threshold voltages that its layout
# holds: the grade's holds SLVT cells, whose LEF A0 and B0 do not read.
HANDOFF_CORNERS = slow typical fast
handoff_vt_a0   = R L
handoff_vt_b0   = R L
handoff_vt_b1   = R L
handoff_vt_c0   = R L
handoff_vt_c1   = R L
handoff_vt_5600 = R L SL
handoff_vt_360  = R L
handoff_vt_d0   = R L
handoff_corner_libs = \
  $(foreach vt,$(handoff_vt_$*),\
    $(PNR_LIB)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(PNR_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(PNR_LIB)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(PNR_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
    $(PNR_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,$(PNR_MACROS),$(PNR_LIB)/$(macro).lib)
handoff_libs_slow    = $(call handoff_corner_libs,SS)
handoff_libs_typical = $(call handoff_corner_libs,TT)
handoff_libs_fast    = $(call handoff_corner_libs,FF)

HANDOFF_RUN = $(call PNR_RUN_WITH,PRE_HANDOFF_TCL=tools/pnr_handoff_hook.tcl \
    RESULTS_DIR=$(handoff_layout_$*) REPORTS_DIR=$(@D)/logs \
    $(if $(handoff_period_$*),CORE_PERIOD=$(handoff_period_$*)) $(2)) \
  -threads $(THREADS) -log $(@D)/logs/$(1).log flow/handoff.tcl > /dev/null \
  || { tail -n 20 $(@D)/logs/$(1).log; exit 1; }

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------
# A revision's views are written again only when the content of its layout,
# its constraints or the scripts changes.
handoff_inputs = $(PNR_FLOW_COMMON) flow/handoff.tcl tools/pnr_handoff_hook.tcl scripts/pin_order.py \
  $(addprefix $(handoff_layout_$*)/,final.odb final.def final.gds final.v) \
  $(handoff_func_$*) $(handoff_shift_$*) $(handoff_chains_$*) $(handoff_spares_$*)

$(HANDOFF_DIR)/a0/views.hash: $(HANDOFF_A0_LAYOUT)/final.odb
$(HANDOFF_DIR)/b0/views.hash: $(HANDOFF_B0_LAYOUT)/final.odb
$(HANDOFF_DIR)/b1/views.hash: $(HANDOFF_B1_LAYOUT)/final.odb
$(HANDOFF_DIR)/c0/views.hash: $(HANDOFF_C0_LAYOUT)/final.odb
$(HANDOFF_DIR)/c1/views.hash: $(HANDOFF_C1_LAYOUT)/final.odb
$(HANDOFF_DIR)/5600/views.hash: $(HANDOFF_5600_LAYOUT)/final.odb
$(HANDOFF_DIR)/360/views.hash: $(HANDOFF_360_LAYOUT)/final.odb
$(HANDOFF_DIR)/d0/views.hash: $(HANDOFF_D0_LAYOUT)/final.odb

$(HANDOFF_DIR)/%/views.hash: pnr_force
	@for input in $(handoff_inputs); do \
	  test -r $$input || { echo "handoff $*: $$input cannot be read"; exit 1; }; \
	done
	$(call pnr_stamp,$(handoff_inputs),$(HANDOFF_CORNERS) $(handoff_period_$*) $(foreach corner,$(HANDOFF_CORNERS),$(handoff_libs_$(corner))))

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
.DELETE_ON_ERROR:

# The flow script reads one SDC file, so a revision's files are joined in
# order into one file per mode, kept beside the logs.
$(HANDOFF_DIR)/%/views.done: $(HANDOFF_DIR)/%/views.hash
	@rm -rf $(@D)/logs $(@D)/linosa_sce*
	@mkdir -p $(@D)/logs
	@echo "handoff $*: $(PNR_TOOL) flow/handoff.tcl on $(handoff_layout_$*), logs in $(@D)/logs"
	@cat $(handoff_func_$*) > $(@D)/logs/func.sdc
	@cat $(handoff_shift_$*) > $(@D)/logs/shift.sdc
	@grep -v '^ *set_driving_cell' $(@D)/logs/func.sdc > $(@D)/logs/timing_views.sdc
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call HANDOFF_RUN,timing_$(corner),LIB_FILES="$(strip $(handoff_libs_$(corner)))" FAST_LIB_FILES= \
	    SDC_FILE=$(@D)/logs/timing_views.sdc HANDOFF_VIEW=timing HANDOFF_OUTPUT=$(@D)/linosa_sce_$(corner));)
	@$(call HANDOFF_RUN,abstract,LIB_FILES="$(strip $(handoff_libs_slow))" FAST_LIB_FILES= HANDOFF_VIEW=abstract HANDOFF_OUTPUT=$(@D)/linosa_sce.lef)
	@$(foreach mode,func shift,\
	  $(call HANDOFF_RUN,constraints_$(mode),LIB_FILES="$(strip $(handoff_libs_slow))" FAST_LIB_FILES= SDC_FILE=$(@D)/logs/$(mode).sdc \
	    HANDOFF_VIEW=constraints HANDOFF_OUTPUT=$(@D)/linosa_sce_$(mode).sdc);)
	@cp $(handoff_layout_$*)/final.gds $(@D)/linosa_sce.gds
	@cp $(handoff_layout_$*)/final.v $(@D)/linosa_sce.v
	@python3 scripts/pin_order.py --def $(handoff_layout_$*)/final.def --output $(@D)/linosa_sce_pins.csv > /dev/null
	@$(if $(handoff_chains_$*),cp $(handoff_chains_$*) $(@D)/linosa_sce_scan_chains.txt,true)
	@$(if $(handoff_spares_$*),python3 $(handoff_spares_$*) --def $(handoff_layout_$*)/final.def \
	  --output $(@D)/linosa_sce_spares.csv > /dev/null,true)
	@ls $(@D) > $@

# ------------------------------------------------------------------------------
# Pin order check
# ------------------------------------------------------------------------------
PIN_ORDER_A0        ?= $(HANDOFF_DIR)/a0/linosa_sce_pins.csv
PIN_ORDER_B0        ?= $(HANDOFF_DIR)/b0/linosa_sce_pins.csv
PIN_ORDER_5600      ?= $(HANDOFF_DIR)/5600/linosa_sce_pins.csv
PIN_ORDER_B1        ?= $(HANDOFF_DIR)/b1/linosa_sce_pins.csv
PIN_ORDER_C0        ?= $(HANDOFF_DIR)/c0/linosa_sce_pins.csv
PIN_ORDER_C1        ?= $(HANDOFF_DIR)/c1/linosa_sce_pins.csv
PIN_ORDER_360       ?= $(HANDOFF_DIR)/360/linosa_sce_pins.csv
PIN_ORDER_D0        ?= $(HANDOFF_DIR)/d0/linosa_sce_pins.csv
# The derivative's east pins stand at its own east edge, 359.64 um, as A0's
# stand 0.042 um inside A0's
PIN_ORDER_360_EAST  ?= 359.598
PIN_ORDER_FLOORPLAN ?= flow/floorplan.tcl
PIN_ORDER_DOC       ?= doc/integration.rst

PIN_ORDER_CHECK = python3 scripts/pin_order_check.py --a0 $(PIN_ORDER_A0) --b0 $(PIN_ORDER_B0) \
  --revision 5600=$(PIN_ORDER_5600) --revision b1=$(PIN_ORDER_B1) --revision c0=$(PIN_ORDER_C0) --revision c1=$(PIN_ORDER_C1) --revision d0=$(PIN_ORDER_D0) \
  --derivative 360=$(PIN_ORDER_360)=$(PIN_ORDER_360_EAST) \
  --floorplan $(PIN_ORDER_FLOORPLAN) --doc $(PIN_ORDER_DOC)

pin_order_check:
	@$(PIN_ORDER_CHECK)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: handoff handoff_a0 handoff_b0 handoff_b1 handoff_c0 handoff_c1 handoff_5600 handoff_360 handoff_d0 pin_order_check
handoff_a0: $(HANDOFF_DIR)/a0/views.done
handoff_b0: $(HANDOFF_DIR)/b0/views.done
handoff_b1: $(HANDOFF_DIR)/b1/views.done
handoff_c0: $(HANDOFF_DIR)/c0/views.done
handoff_c1: $(HANDOFF_DIR)/c1/views.done
# The grade's layout is built in its own make run first
handoff_5600: g5600_layout $(HANDOFF_DIR)/5600/views.done

# The derivative's layout is built in its own make run first
handoff_360: d360_layout $(HANDOFF_DIR)/360/views.done

# D0's layout is built in its own make run first
handoff_d0: d0_layout $(HANDOFF_DIR)/d0/views.done

# The pin order is checked once every revision is written
handoff: handoff_a0 handoff_b0 handoff_b1 handoff_c0 handoff_c1 handoff_5600 handoff_360 handoff_d0
	@$(PIN_ORDER_CHECK)

CLEAN_DIRS += $(HANDOFF_DIR)

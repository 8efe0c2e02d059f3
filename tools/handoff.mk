# ==============================================================================
# handoff.mk
# Hand-off views of A0 and B0 written by laypnr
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

# ------------------------------------------------------------------------------
# Views and sessions
# ------------------------------------------------------------------------------
# A Liberty view and parasitics for each corner, each in a session of its own
# and from constraints without driving cells; the abstract, the netlist, the
# GDS, the constraints of both modes as the layout reads them, and the pin
# order.
HANDOFF_CORNERS      = slow typical fast
handoff_libs_slow    = $(PNR_LIB_FILES)
handoff_libs_typical = $(PNR_TYPICAL_LIB_FILES)
handoff_libs_fast    = $(PNR_FAST_LIB_FILES)

HANDOFF_RUN = $(call PNR_RUN_WITH,PRE_HANDOFF_TCL=tools/pnr_handoff_hook.tcl \
    RESULTS_DIR=$(handoff_layout_$*) REPORTS_DIR=$(@D)/logs $(2)) \
  -threads $(THREADS) -log $(@D)/logs/$(1).log flow/handoff.tcl > /dev/null \
  || { tail -n 20 $(@D)/logs/$(1).log; exit 1; }

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------
# A revision's views are written again only when the content of its layout,
# its constraints or the scripts changes.
handoff_inputs = $(PNR_FLOW_COMMON) flow/handoff.tcl tools/pnr_handoff_hook.tcl scripts/pin_order.py \
  $(addprefix $(handoff_layout_$*)/,final.odb final.def final.gds final.v) \
  $(handoff_func_$*) $(handoff_shift_$*)

$(HANDOFF_DIR)/a0/views.hash: $(HANDOFF_A0_LAYOUT)/final.odb
$(HANDOFF_DIR)/b0/views.hash: $(HANDOFF_B0_LAYOUT)/final.odb

$(HANDOFF_DIR)/%/views.hash: pnr_force
	@for input in $(handoff_inputs); do \
	  test -r $$input || { echo "handoff $*: $$input cannot be read"; exit 1; }; \
	done
	$(call pnr_stamp,$(handoff_inputs),$(HANDOFF_CORNERS) $(foreach corner,$(HANDOFF_CORNERS),$(handoff_libs_$(corner))))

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
	@$(call HANDOFF_RUN,abstract,FAST_LIB_FILES= HANDOFF_VIEW=abstract HANDOFF_OUTPUT=$(@D)/linosa_sce.lef)
	@$(foreach mode,func shift,\
	  $(call HANDOFF_RUN,constraints_$(mode),FAST_LIB_FILES= SDC_FILE=$(@D)/logs/$(mode).sdc \
	    HANDOFF_VIEW=constraints HANDOFF_OUTPUT=$(@D)/linosa_sce_$(mode).sdc);)
	@cp $(handoff_layout_$*)/final.gds $(@D)/linosa_sce.gds
	@cp $(handoff_layout_$*)/final.v $(@D)/linosa_sce.v
	@python3 scripts/pin_order.py --def $(handoff_layout_$*)/final.def --output $(@D)/linosa_sce_pins.csv > /dev/null
	@ls $(@D) > $@

# ------------------------------------------------------------------------------
# Pin order check
# ------------------------------------------------------------------------------
PIN_ORDER_A0        ?= $(HANDOFF_DIR)/a0/linosa_sce_pins.csv
PIN_ORDER_B0        ?= $(HANDOFF_DIR)/b0/linosa_sce_pins.csv
PIN_ORDER_FLOORPLAN ?= flow/floorplan.tcl
PIN_ORDER_DOC       ?= doc/integration.rst

PIN_ORDER_CHECK = python3 scripts/pin_order_check.py --a0 $(PIN_ORDER_A0) --b0 $(PIN_ORDER_B0) \
  --floorplan $(PIN_ORDER_FLOORPLAN) --doc $(PIN_ORDER_DOC)

pin_order_check:
	@$(PIN_ORDER_CHECK)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: handoff handoff_a0 handoff_b0 pin_order_check
handoff_a0: $(HANDOFF_DIR)/a0/views.done
handoff_b0: $(HANDOFF_DIR)/b0/views.done

# The pin order is checked once both revisions are written
handoff: handoff_a0 handoff_b0
	@$(PIN_ORDER_CHECK)

CLEAN_DIRS += $(HANDOFF_DIR)

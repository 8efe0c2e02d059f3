# ==============================================================================
# a0.mk
# Settings of A0's clock tree and routing
# ==============================================================================

ifeq ($(GRADE)$(DERIVATIVE)$(REVISION),)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline of release 1.0 stays, since chip integration holds its slot and
# the grade, the derivative and D0 take their outline or height from it. Sized
# from today's cell area the core would be one row taller.
OUTLINE_FILE := flow/a0_outline.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
PNR_CTS_SETTINGS = \
  CLOCK_ESTIMATE_TCL=$(PNR_CLOCK_ESTIMATE_HOOK) \
  PORT_LEAD=8 \
  PORT_TAP_REACH=30 \
  TAPS_PER_NET=2 \
  PORT_BUFFER_CELL=BUFx4_ASAP7_75t_L \
  HOLD_MARGIN=8

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
PNR_ROUTE_SETTINGS = HOLD_MARGIN=8 ROUTED_AIM=tables PORT_LEAD=8 PORT_SKEW_AIM=12 \
  ROUTED_REPAIR_TCL=tools/pnr_routed_repair_hook.tcl ROUTED_SLEW_GUARD=12 \
  CLOCK_MOVE_SINKS=1 CLOCK_SLEW_ROUNDS=8 CLOCK_SLEW_AFTER_SKEW=1 CLOCK_TRUNK_MARGIN=6

endif

# ==============================================================================
# checks.mk
# Simulator commands of the project's own checks
# ==============================================================================

# Gate-level runs leave out the cells' timing paths and checks, so the
# netlist shifts with zero delay; both runs are four-state.
CHECK_SIM_CACHE   ?= $(CHECK_DIR)/cache
CHECK_SIM_NETLIST  = poppy sim --cache $(CHECK_SIM_CACHE) -nospecify
CHECK_SIM_RTL      = poppy sim --cache $(CHECK_SIM_CACHE)

# The white-box bench runs four-state at the bench's time unit.
CHECK_SIM_BENCH    = poppy sim --cache $(CHECK_SIM_CACHE) --timescale $(CHECK_BENCH_TIMESCALE)

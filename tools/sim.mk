# ==========================================================================
# sim.mk
# Simulator settings of the scan and four-state checks
# ==========================================================================

SIM_TOOL    ?= poppy
SIM_THREADS ?= 3
SIM_RUN     ?= tools/sim_run.sh

export SIM_TOOL SIM_THREADS SIM_RUN

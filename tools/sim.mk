# ---------------------------------------------------------------------------
# sim.mk    Simulator name and options
# ---------------------------------------------------------------------------

SIM_EXE       ?= poppy
SIM_THREADS   ?= 4

# A simulation from a file list: list, top, plusargs. Four-state, and
# the testbench's own $finish ends it.
sim_run        = $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) $(3)

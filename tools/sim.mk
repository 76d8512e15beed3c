# ---------------------------------------------------------------------------
# sim.mk    Simulator name and options
# ---------------------------------------------------------------------------

SIM_EXE       ?= poppy

# A simulation from a file list: list, top, plusargs. Four-state, and
# the testbench's own $finish ends it.
sim_run        = $(SIM_EXE) sim -f $(1) --top $(2) $(3)

# ---------------------------------------------------------------------------
# eco.mk    Repair options of the router for the ECO
# ---------------------------------------------------------------------------

# Setup repair moves no cell that it does not change, and does not place
# the die again. Hold repair pads only the ends under the margin: by
# default it also keeps slack in hand at ends that meet it, which took
# 1,336 buffers for 18 ends in the first trial.
ECO_SETUP_ARGS ?= -skip_cell_moves -skip_placing_again
ECO_HOLD_ARGS  ?= -hold_missed_only

# Phase enable toggling itself from its reset value, without the sampler
s/core_phase <= toggle_retimed ^ toggle_previous;/core_phase <= ~core_phase;/

# The flag clear lasts both clk_core cycles of the transfer register
s/flag_clear_core <= xfer_fab_flag_clear & ~core_phase;/flag_clear_core <= xfer_fab_flag_clear;/

# The flag clear pulse comes one clk_core cycle late
s/flag_clear_core <= xfer_fab_flag_clear & ~core_phase;/flag_clear_core <= xfer_fab_flag_clear \& core_phase;/

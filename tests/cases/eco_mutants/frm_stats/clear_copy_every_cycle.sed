# The flag clear's transfer register loads in every clk_core cycle out of
# reset, and not in the frm_phase phase alone
s/^\( *\)xfer_fab_flag_clear <= stat_flag_clear_fab;$/\1xfer_fab_flag_clear <= stat_flag_clear_fab; end if (!core_reset) begin xfer_fab_flag_clear <= stat_flag_clear_fab;/

# The transfer register takes the counter clear in place of the flag clear
s/xfer_fab_flag_clear <= stat_flag_clear_fab;/xfer_fab_flag_clear <= stat_clear_fab;/

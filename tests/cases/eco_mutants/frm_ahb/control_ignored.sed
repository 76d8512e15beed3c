# CONTROL bit 1 never reaches the core
s/stat_flag_clear_fab <= control_write & ahb_hwdata\[1\];/stat_flag_clear_fab <= 1'b0;/

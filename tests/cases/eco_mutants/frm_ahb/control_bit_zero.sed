# The flag clear taken from CONTROL bit 0
s/stat_flag_clear_fab <= control_write & ahb_hwdata\[1\];/stat_flag_clear_fab <= control_write \& ahb_hwdata[0];/

# The phased copy takes the drop event in place of the flag
s/xfer_core_overflow <= overflow_flag;/xfer_core_overflow <= overflow_increment;/

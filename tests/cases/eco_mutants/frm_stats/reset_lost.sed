# The core reset leaves the flag as it is
s/overflow_flag <= 1'b0;/overflow_flag <= overflow_flag;/

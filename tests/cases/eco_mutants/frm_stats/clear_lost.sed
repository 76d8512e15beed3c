# The flag is never cleared
s/overflow_flag <= overflow_increment | (overflow_flag & ~flag_clear_core);/overflow_flag <= overflow_increment | overflow_flag;/

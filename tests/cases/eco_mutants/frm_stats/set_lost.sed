# A drop never sets the flag
s/overflow_flag <= overflow_increment | (overflow_flag & ~flag_clear_core);/overflow_flag <= overflow_flag \& ~flag_clear_core;/

# A clear in the cycle of a drop wins
s/overflow_flag <= overflow_increment | (overflow_flag & ~flag_clear_core);/overflow_flag <= (overflow_increment | overflow_flag) \& ~flag_clear_core;/

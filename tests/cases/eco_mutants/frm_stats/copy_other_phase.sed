# The phased copy loads in the other clk_core cycle of each clk_fab period
/Copy for the STATUS read/,/end/s/if (core_phase) begin/if (!core_phase) begin/

# The phased copy loads in every clk_core cycle
/Copy for the STATUS read/,/end/s/if (core_phase) begin/if (1'b1) begin/

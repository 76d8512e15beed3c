# Second copy of the phase enable, loaded from the same retimed sampler
/^    \/\/ In the cycle marked by core_phase/i\
    logic core_phase_west;\
\
    always_ff @(posedge clk_core) begin\
        if (core_reset) begin\
            core_phase_west <= 1'b0;\
        end else begin\
            core_phase_west <= toggle_retimed ^ toggle_previous;\
        end\
    end\


// ---------------------------------------------------------------------------
// frm_phase.sv    clk_fab phase seen in clk_core
// ---------------------------------------------------------------------------

module frm_phase (
    input  logic clk_core,
    input  logic clk_fab,
    input  logic core_reset,
    input  logic core_reset_fab,
    output logic core_phase
);

    logic fab_toggle;
    logic toggle_sample;
    logic toggle_retimed;
    logic toggle_previous;

    // Toggle on every clk_fab edge. Only the core reset stops it, so that a
    // fab reset alone leaves the core with its transfer slots.
    always_ff @(posedge clk_fab) begin
        if (core_reset_fab) begin
            fab_toggle <= 1'b0;
        end else begin
            fab_toggle <= ~fab_toggle;
        end
    end

    // The falling clk_core edge samples the toggle 500 ps from each of its
    // changes, so the sampler needs no exception at any clock skew.
    always_ff @(negedge clk_core) begin
        toggle_sample <= fab_toggle;
    end

    always_ff @(posedge clk_core) begin
        toggle_retimed  <= toggle_sample;
        toggle_previous <= toggle_retimed;
    end

    // Phase register
    // The retimed toggle changes at the mid-period edge, so the two copies
    // differ in the cycle before a clk_fab edge and core_phase is high in
    // the cycle that starts there.
    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            core_phase <= 1'b0;
        end else begin
            core_phase <= toggle_retimed ^ toggle_previous;
        end
    end

    // In the cycle marked by core_phase, clk_fab is high at the falling edge
    core_phase_matches_fab :
        assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0)
                         !core_phase || clk_fab);

endmodule

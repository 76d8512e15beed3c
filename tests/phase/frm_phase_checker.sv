// ---------------------------------------------------------------------------
// frm_phase_checker.sv    Copies of the frm_phase enable after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// Each copy must be high in exactly every second clk_core cycle once the
// core reset has ended, and only in a cycle in which clk_fab is high at the
// falling clk_core edge. That cycle starts at a rising clk_fab edge, so the
// registers that the copy enables load at the edge in the middle of the
// clk_fab period. The cycles are counted from 0, the first cycle in
// which the synchronized core reset is low. The sampler and its retiming
// lock the first enable to cycle 5 or 6, by the half of the clk_fab period
// in which the reset pin is released.
module frm_phase_checker #(
    parameter int COPIES = 1
) (
    input logic              clk_core,
    input logic              clk_fab,
    input logic              core_reset,
    input logic [COPIES-1:0] phase_copy
);

    localparam int LOCK_CYCLES = 6;
    localparam int COUNT_LIMIT = 1000;

    int failures;

    initial begin
        failures = 0;
    end

    function automatic void fail(input int copy, input string message);
        failures++;
        if (failures <= 20) begin
            $display("BENCH FAIL %0t phase checker: copy %0d of the phase enable %s", $realtime, copy, message);
        end
    endfunction

    // clk_fab level at the falling edge within the cycle
    logic fab_high_at_fall;

    always @(negedge clk_core) begin
        fab_high_at_fall <= clk_fab;
    end

    // Cycle count from the end of the core reset. An unknown reset at
    // power-up counts as a reset.
    logic core_out_of_reset;
    int   cycle;

    assign core_out_of_reset = (core_reset === 1'b0);

    always @(posedge clk_core) begin
        if (!core_out_of_reset) begin
            cycle <= 0;
        end else if (cycle < COUNT_LIMIT) begin
            cycle <= cycle + 1;
        end
    end

    // -----------------------------------------------------------------------
    // One set of checks for each copy
    // -----------------------------------------------------------------------

    logic [COPIES-1:0] locked;
    logic [COPIES-1:0] previous;
    int                lock_cycle [COPIES];

    for (genvar c = 0; c < COPIES; c++) begin : copy

        always @(posedge clk_core) begin
            previous[c] <= phase_copy[c];
            if (!core_out_of_reset) begin
                locked[c]     <= 1'b0;
                lock_cycle[c] <= -1;
            end else if (phase_copy[c] === 1'b1 && locked[c] !== 1'b1) begin
                locked[c]     <= 1'b1;
                lock_cycle[c] <= cycle;
            end
        end

        copy_known :
            assert property (@(posedge clk_core) core_out_of_reset |-> !$isunknown(phase_copy[c]))
            else fail(c, "is unknown after the core reset");

        copy_locks :
            assert property (@(posedge clk_core) (core_out_of_reset && locked[c] !== 1'b1 && cycle >= LOCK_CYCLES)
                                                 |-> phase_copy[c] === 1'b1)
            else fail(c, $sformatf("is not high by cycle %0d after the core reset", LOCK_CYCLES));

        copy_alternates :
            assert property (@(posedge clk_core) (core_out_of_reset && locked[c] === 1'b1)
                                                 |-> phase_copy[c] !== previous[c])
            else fail(c, $sformatf("is %b in two cycles in a row", $sampled(phase_copy[c])));

        copy_in_phase :
            assert property (@(posedge clk_core) (core_out_of_reset && phase_copy[c] === 1'b1)
                                                 |-> fab_high_at_fall === 1'b1)
            else fail(c, "is high while clk_fab is low at the falling clk_core edge");

    end

endmodule

// Every copy of the phase enable is listed here, the original first. A copy
// that is added to the RTL must be added to this list and to COPIES.
bind frm_phase frm_phase_checker #(
    .COPIES (1)
) u_phase_checker (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .core_reset (core_reset),
    .phase_copy ({core_phase})
);

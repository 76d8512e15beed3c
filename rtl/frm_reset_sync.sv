// ---------------------------------------------------------------------------
// frm_reset_sync.sv    Reset synchronizer, two flops
// ---------------------------------------------------------------------------

module frm_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic reset
);

    logic stage_first;
    logic stage_second;

    // Both edges of the reset pass the two stages, so assertion and release
    // take effect two cycles after the pin. The clock runs during reset.
    always_ff @(posedge clk) begin
        stage_first  <= ~reset_n;
        stage_second <= stage_first;
    end

    // Test mode holds the domain out of reset
    assign reset = stage_second & ~test_mode;

endmodule

// ---------------------------------------------------------------------------
// frm_clock_mux.sv    Scan clock select at a clock root
// ---------------------------------------------------------------------------

module frm_clock_mux (
    input  logic clk_functional,
    input  logic clk_scan,
    input  logic select,
    output logic clk_out
);

    logic select_n;

    // The kit has no mux cell. The clocks pass one AND-OR cell, and the
    // inverter sits on the static select alone.
    assign select_n = ~select;

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk_functional),
        .A2 (select_n),
        .B1 (clk_scan),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule

// ---------------------------------------------------------------------------
// frm_phase_load_checker.sv    Crossing register loads in the phase
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// A group of crossing registers and the load enable that the RTL gives
// them. The enable may be high only in a cycle in which clk_fab is high at
// the falling clk_core edge, and the registers may change only at the edge
// that ends such a cycle, or at an edge where their clear is high. The
// value check does not trust the enable, so that a register loaded by an
// enable copy that this file does not name is still caught.
module frm_phase_load_checker #(
    parameter int WIDTH = 1
) (
    input logic             clk_core,
    input logic             clk_fab,
    input logic             core_reset,
    input logic             load_enable,
    input logic             clear,
    input logic [WIDTH-1:0] registers
);

    int    failures;
    int    loads;
    int    changes;
    string scope;

    initial begin
        failures = 0;
        loads    = 0;
        changes  = 0;
        scope    = $sformatf("%m");
        reports  = '{0, 0};
    end

    // The first reports of each check are printed
    int reports [2];

    function automatic void fail(input int check, input string message);
        failures++;
        reports[check]++;
        if (reports[check] <= 10) begin
            $display("BENCH FAIL %0t phase checker: %s %s", $realtime, scope, message);
        end
    endfunction

    // clk_fab level at the falling edge within the cycle
    logic fab_high_at_fall;

    always @(negedge clk_core) begin
        fab_high_at_fall <= clk_fab;
    end

    // Values at the last clk_core edge. The registers load with nonblocking
    // assignments, so this block reads their values from before the edge.
    logic             last_known;
    logic             last_allowed;
    logic [WIDTH-1:0] last_registers;

    initial begin
        last_known = 1'b0;
    end

    always @(posedge clk_core) begin
        if (core_reset === 1'b0 && load_enable === 1'b1) begin
            loads++;
        end
        if (last_known && registers !== last_registers) begin
            changes++;
        end
        last_known     <= (core_reset === 1'b0 || core_reset === 1'b1);
        last_allowed   <= (fab_high_at_fall === 1'b1 || clear === 1'b1);
        last_registers <= registers;
    end

    enable_in_phase :
        assert property (@(posedge clk_core) core_reset === 1'b0
                                             |-> load_enable === 1'b0 || (load_enable === 1'b1 && fab_high_at_fall === 1'b1))
        else fail(0, $isunknown($sampled(load_enable)) ? "load enable unknown after the core reset"
                                                       : "load enable high while clk_fab is low at the falling clk_core edge");

    load_in_phase :
        assert property (@(posedge clk_core) (last_known && registers !== last_registers) |-> last_allowed)
        else fail(1, "registers changed at an edge outside the phase");

endmodule

// ---------------------------------------------------------------------------
// Reader to gearbox
// ---------------------------------------------------------------------------

bind frm_reader frm_phase_load_checker #(
    .WIDTH (1024 + 16 + 16 + 16 + 48 + 128)
) u_xfer_core_load (
    .clk_core    (clk_core),
    .clk_fab     (clk_fab),
    .core_reset  (core_reset),
    .load_enable (xfer_load),
    .clear       (1'b0),
    .registers   ({xfer_core_data, xfer_core_valid, xfer_core_sop, xfer_core_eop, xfer_core_empty, xfer_core_chan})
);

bind frm_reader frm_phase_load_checker #(
    .WIDTH (1)
) u_xfer_fab_credit_load (
    .clk_core    (clk_core),
    .clk_fab     (clk_fab),
    .core_reset  (core_reset),
    .load_enable (core_phase),
    .clear       (1'b0),
    .registers   (xfer_fab_credit)
);

// ---------------------------------------------------------------------------
// Statistics and AHB-Lite slave
// ---------------------------------------------------------------------------

// The request, clear and flag clear captures are cleared by the core reset
bind frm_stats frm_phase_load_checker #(
    .WIDTH (3)
) u_xfer_fab_request_load (
    .clk_core    (clk_core),
    .clk_fab     (clk_fab),
    .core_reset  (core_reset),
    .load_enable (core_phase),
    .clear       (core_reset),
    .registers   ({xfer_fab_request, xfer_fab_clear, xfer_fab_flag_clear})
);

bind frm_stats frm_phase_load_checker #(
    .WIDTH (10)
) u_xfer_fab_address_load (
    .clk_core    (clk_core),
    .clk_fab     (clk_fab),
    .core_reset  (core_reset),
    .load_enable (core_phase),
    .clear       (1'b0),
    .registers   (xfer_fab_address)
);

bind frm_stats frm_phase_load_checker #(
    .WIDTH (1)
) u_xfer_core_overflow_load (
    .clk_core    (clk_core),
    .clk_fab     (clk_fab),
    .core_reset  (core_reset),
    .load_enable (core_phase),
    .clear       (1'b0),
    .registers   (xfer_core_overflow)
);

bind frm_stats frm_phase_load_checker #(
    .WIDTH (32)
) u_xfer_core_rdata_load (
    .clk_core    (clk_core),
    .clk_fab     (clk_fab),
    .core_reset  (core_reset),
    .load_enable (rdata_load),
    .clear       (1'b0),
    .registers   (xfer_core_rdata)
);

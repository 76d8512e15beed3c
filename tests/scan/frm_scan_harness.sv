// ---------------------------------------------------------------------------
// frm_scan_harness.sv    The netlist in shift mode for the scan benches
// ---------------------------------------------------------------------------

// The benches drive only the scan ports. The functional clocks stay low, the
// resets inactive and every other input at rest, so that scan_clk alone
// moves the chains once test_mode and scan_en are high.

`timescale 1ns/1ps

module frm_scan_harness (
    input  logic        scan_clk,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    logic            clk_core = 1'b0;
    logic            clk_fab = 1'b0;
    logic            rst_core_n = 1'b1;
    logic            rst_fab_n = 1'b1;

    logic            rx_valid = 1'b0;
    logic [511:0]    rx_data = '0;
    logic [7:0]      rx_ctrl = '0;
    logic            fab_ready = 1'b0;
    wire  [1023:0]   fab_data;
    wire  [15:0]     fab_valid;
    wire  [15:0]     fab_sop;
    wire  [15:0]     fab_eop;
    wire  [15:0]     fab_err;
    wire  [47:0]     fab_empty;
    wire  [127:0]    fab_chan;

    logic            ahb_hsel = 1'b0;
    logic [11:0]     ahb_haddr = '0;
    logic [1:0]      ahb_htrans = '0;
    logic            ahb_hwrite = 1'b0;
    logic [2:0]      ahb_hsize = '0;
    logic [2:0]      ahb_hburst = '0;
    logic [3:0]      ahb_hprot = '0;
    logic            ahb_hmastlock = 1'b0;
    logic            ahb_hready = 1'b1;
    logic [31:0]     ahb_hwdata = '0;
    wire  [31:0]     ahb_hrdata;
    wire             ahb_hreadyout;
    wire             ahb_hresp;

    frm_top u_dut (
        .rx_valid      (rx_valid),
        .rx_data       (rx_data),
        .rx_ctrl       (rx_ctrl),
        .clk_core      (clk_core),
        .clk_fab       (clk_fab),
        .rst_core_n    (rst_core_n),
        .rst_fab_n     (rst_fab_n),
        .fab_ready     (fab_ready),
        .fab_data      (fab_data),
        .fab_valid     (fab_valid),
        .fab_sop       (fab_sop),
        .fab_eop       (fab_eop),
        .fab_err       (fab_err),
        .fab_empty     (fab_empty),
        .fab_chan      (fab_chan),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hmastlock (ahb_hmastlock),
        .ahb_hready    (ahb_hready),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .scan_clk      (scan_clk),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

endmodule

// ---------------------------------------------------------------------------
// frm_phase_tb.sv    Core resets ending in either clk_fab half
// ---------------------------------------------------------------------------

`timescale 1ns/1fs

module frm_phase_tb;

    import frm_tb_pkg::*;

    // Release points inside a half of the clk_fab period, in clk_core periods
    localparam int  POINTS         = 5;
    localparam real POINT [POINTS] = '{0.1, 0.3, 0.5, 0.7, 0.9};

    // Lengths in clk_fab cycles
    localparam int  RESET_CYCLES   = 4;
    localparam int  SETTLE_CYCLES  = 12;
    localparam int  DRAIN_CYCLES   = 80;
    localparam int  PACKETS        = 4;

    // The fab reset alone comes in the window of this core reset
    localparam int  FAB_RESET_AFTER = 5;

    // -----------------------------------------------------------------------
    // Clocks and ports
    // -----------------------------------------------------------------------

    // clk_fab toggles with every rising clk_core edge, so the two rise together
    real period_ns;

    logic clk_core;
    logic clk_fab;
    logic rst_core_n;
    logic rst_fab_n;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.909;
        end
        clk_core = 1'b0;
        clk_fab  = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk_core = 1'b1;
            clk_fab  = ~clk_fab;
            #(period_ns / 2.0);
            clk_core = 1'b0;
        end
    end

    logic          rx_valid;
    logic [511:0]  rx_data;
    logic [7:0]    rx_ctrl;
    logic          fab_ready;
    logic [1023:0] fab_data;
    logic [15:0]   fab_valid;
    logic [15:0]   fab_sop;
    logic [15:0]   fab_eop;
    logic [15:0]   fab_err;
    logic [47:0]   fab_empty;
    logic [127:0]  fab_chan;
    logic          ahb_hsel;
    logic [11:0]   ahb_haddr;
    logic [1:0]    ahb_htrans;
    logic          ahb_hwrite;
    logic [2:0]    ahb_hsize;
    logic [2:0]    ahb_hburst;
    logic [3:0]    ahb_hprot;
    logic          ahb_hmastlock;
    logic          ahb_hready;
    logic [31:0]   ahb_hwdata;
    logic [31:0]   ahb_hrdata;
    logic          ahb_hreadyout;
    logic          ahb_hresp;
    logic          foreign_wait;
    logic [15:0]   scan_out;

    assign ahb_hready = ahb_hreadyout && !foreign_wait;

    frm_top dut (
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
        .scan_clk      (1'b0),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // Light traffic from the main testbench's lane driver and bus master
    frm_tb_rx_driver u_driver (
        .clk_core (clk_core),
        .rx_valid (rx_valid),
        .rx_data  (rx_data),
        .rx_ctrl  (rx_ctrl)
    );

    frm_tb_ahb_master u_ahb (
        .clk_fab       (clk_fab),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hmastlock (ahb_hmastlock),
        .ahb_hwdata    (ahb_hwdata),
        .foreign_wait  (foreign_wait),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp)
    );

    // -----------------------------------------------------------------------
    // Checker failures
    // -----------------------------------------------------------------------

    function automatic int checker_failures();
        return dut.u_phase.u_phase_checker.failures
             + dut.u_reader.u_xfer_core_load.failures
             + dut.u_reader.u_xfer_fab_credit_load.failures
             + dut.u_stats.u_xfer_fab_request_load.failures
             + dut.u_stats.u_xfer_fab_address_load.failures
             + dut.u_stats.u_xfer_core_overflow_load.failures
             + dut.u_stats.u_xfer_core_rdata_load.failures;
    endfunction

    function automatic int bench_failures();
        return u_driver.errors + u_ahb.errors;
    endfunction

    // -----------------------------------------------------------------------
    // Traffic and resets
    // -----------------------------------------------------------------------

    int unsigned next_id;

    task automatic counter_read(input logic [11:0] address);
        logic [31:0] data;
        bit          error;
        int          waits;

        u_ahb.read(address, data, error, waits);
    endtask

    // A counter read that starts at the release and waits for the core,
    // then a few packets and reads of their counters
    task automatic traffic();
        counter_read(channel_register(0, SET_PKTS));
        repeat (SETTLE_CYCLES) begin
            @(posedge clk_fab);
        end
        for (int i = 0; i < PACKETS; i++) begin
            u_driver.put_packet(next_id, 8'($urandom_range(7)), $urandom_range(64, 300));
            next_id++;
        end
        u_driver.close_packet();
        u_driver.pad_cycle();
        repeat (DRAIN_CYCLES) begin
            @(posedge clk_fab);
        end
        counter_read(channel_register(1, SET_PKTS));
        counter_read(REG_CRC_ERRORS);
        counter_read(REG_STATUS);
    endtask

    // The reset pin goes low just after a rising clk_fab edge, stays low for
    // RESET_CYCLES, and rises the given time after the next rising edge.
    // Checker failures are counted from the release, since a wrong phase
    // before it still fails until the reset takes effect.
    int failures_at_release;

    task automatic pulse_reset(input bit core, input real release_ns, output bit fab_high);
        @(posedge clk_fab);
        #(period_ns / 20.0);
        if (core) begin
            rst_core_n = 1'b0;
            u_driver.flush();
        end else begin
            rst_fab_n = 1'b0;
        end
        repeat (RESET_CYCLES) begin
            @(posedge clk_fab);
        end
        #(release_ns);
        fab_high = clk_fab;
        failures_at_release = checker_failures();
        if (core) begin
            rst_core_n = 1'b1;
        end else begin
            rst_fab_n = 1'b1;
        end
    endtask

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------

    // Resets counted by the clk_fab level at the release, and how many of
    // them were followed by a checker failure
    int ended [2];
    int failed [2];
    int fab_resets;

    // A group whose enable never fires leaves its load check without effect
    int idle_groups;

    function automatic void report_loads(input string name, input int loads, input int changes);
        $display("loads of %s: %0d enabled edges, %0d changes", name, loads, changes);
        if (loads == 0) begin
            idle_groups++;
        end
    endfunction

    initial begin
        int  half;
        int  point;
        bit  fab_high;
        bit  fab_high_alone;
        int  failures_before;
        int  total;

        $timeformat(-9, 3, " ns", 0);
        ended      = '{0, 0};
        failed     = '{0, 0};
        fab_resets = 0;
        next_id    = 0;
        fab_ready  = 1'b1;
        rst_fab_n  = 1'b0;
        rst_core_n = 1'b0;

        repeat (RESET_CYCLES) begin
            @(posedge clk_fab);
        end
        #(period_ns / 4.0);
        rst_fab_n = 1'b1;

        // The halves take turns, each with every release point, and the
        // first core reset is the one of power-up.
        for (int run = 0; run < 2 * POINTS; run++) begin
            half  = run % 2;
            point = run / 2;
            pulse_reset(1'b1, (half + POINT[point]) * period_ns, fab_high);
            failures_before = failures_at_release;
            traffic();
            if (run == FAB_RESET_AFTER) begin
                pulse_reset(1'b0, (1.0 + POINT[1]) * period_ns, fab_high_alone);
                fab_resets++;
                traffic();
            end
            if (fab_high) begin
                ended[0]++;
            end else begin
                ended[1]++;
            end
            if (checker_failures() != failures_before) begin
                failed[fab_high ? 0 : 1]++;
            end
            $display("core reset %0d released %.3f ns after a rising clk_fab edge, clk_fab %s: first enable in cycle %0d, %0d checker failures",
                     run, (half + POINT[point]) * period_ns, fab_high ? "high" : "low",
                     dut.u_phase.u_phase_checker.lock_cycle[0], checker_failures() - failures_before);
        end

        repeat (4) begin
            @(posedge clk_fab);
        end
        idle_groups = 0;
        report_loads("xfer_core_data and marks", dut.u_reader.u_xfer_core_load.loads,
                     dut.u_reader.u_xfer_core_load.changes);
        report_loads("xfer_fab_credit", dut.u_reader.u_xfer_fab_credit_load.loads,
                     dut.u_reader.u_xfer_fab_credit_load.changes);
        report_loads("xfer_fab_request, clear and flag clear", dut.u_stats.u_xfer_fab_request_load.loads,
                     dut.u_stats.u_xfer_fab_request_load.changes);
        report_loads("xfer_fab_address", dut.u_stats.u_xfer_fab_address_load.loads,
                     dut.u_stats.u_xfer_fab_address_load.changes);
        report_loads("xfer_core_overflow", dut.u_stats.u_xfer_core_overflow_load.loads,
                     dut.u_stats.u_xfer_core_overflow_load.changes);
        report_loads("xfer_core_rdata", dut.u_stats.u_xfer_core_rdata_load.loads,
                     dut.u_stats.u_xfer_core_rdata_load.changes);
        total = checker_failures();
        $display("core resets ended with clk_fab high: %0d, with clk_fab low: %0d; fab resets alone: %0d",
                 ended[0], ended[1], fab_resets);
        if (ended[0] == 0 || ended[1] == 0) begin
            $display("BENCH FAIL the core resets do not end in both halves of the clk_fab period");
        end else if (idle_groups != 0) begin
            $display("BENCH FAIL %0d groups of crossing registers were never enabled", idle_groups);
        end else if (total != 0 || bench_failures() != 0) begin
            $display("BENCH FAIL %0d checker failures, after %0d of %0d core resets ending with clk_fab high and %0d of %0d ending with clk_fab low; %0d bench errors",
                     total, failed[0], ended[0], failed[1], ended[1], bench_failures());
        end else begin
            $display("BENCH PASS %0d core resets, %0d ending with clk_fab high and %0d with clk_fab low",
                     ended[0] + ended[1], ended[0], ended[1]);
        end
        $finish;
    end

endmodule

// ---------------------------------------------------------------------------
// frm_top.sv    Sagamore-FRM receive framer
// ---------------------------------------------------------------------------

module frm_top #(
    parameter int STAT_CHANNELS = 8
) (
    input  logic          rx_valid,
    input  logic [511:0]  rx_data,
    input  logic [7:0]    rx_ctrl,

    input  logic          clk_core,
    input  logic          clk_fab,
    input  logic          rst_core_n,
    input  logic          rst_fab_n,

    input  logic          fab_ready,
    output logic [1023:0] fab_data,
    output logic [15:0]   fab_valid,
    output logic [15:0]   fab_sop,
    output logic [15:0]   fab_eop,
    output logic [15:0]   fab_err,
    output logic [47:0]   fab_empty,
    output logic [127:0]  fab_chan,

    input  logic          ahb_hsel,
    input  logic [11:0]   ahb_haddr,
    input  logic [1:0]    ahb_htrans,
    input  logic          ahb_hwrite,
    input  logic [2:0]    ahb_hsize,
    input  logic [2:0]    ahb_hburst,
    input  logic [3:0]    ahb_hprot,
    input  logic          ahb_hmastlock,
    input  logic          ahb_hready,
    input  logic [31:0]   ahb_hwdata,
    output logic [31:0]   ahb_hrdata,
    output logic          ahb_hreadyout,
    output logic          ahb_hresp,

    input  logic          scan_clk,
    input  logic          test_mode,
    input  logic          scan_en,
    input  logic [15:0]   scan_in,
    output logic [15:0]   scan_out
);

    // Buffer word address width, 256 words
    localparam int WORD_BITS = 8;

    // The reader delivers a word three clk_fab cycles after the credit for
    // it, so three skid words keep the stream at one word per cycle.
    localparam int SKID_WORDS = 3;

    // -----------------------------------------------------------------------
    // Clock roots
    // -----------------------------------------------------------------------

    logic core_clock;
    logic fab_clock;

    frm_clock_mux u_core_clock_mux (
        .clk_functional (clk_core),
        .clk_scan       (scan_clk),
        .select         (test_mode),
        .clk_out        (core_clock)
    );

    frm_clock_mux u_fab_clock_mux (
        .clk_functional (clk_fab),
        .clk_scan       (scan_clk),
        .select         (test_mode),
        .clk_out        (fab_clock)
    );

    // -----------------------------------------------------------------------
    // Resets and phase
    // -----------------------------------------------------------------------

    logic core_reset;
    logic fab_reset;
    logic core_reset_fab;
    logic fab_reset_core;
    logic core_phase;

    frm_reset_sync u_core_reset (
        .clk       (core_clock),
        .reset_n   (rst_core_n),
        .test_mode (test_mode),
        .reset     (core_reset)
    );

    frm_reset_sync u_fab_reset (
        .clk       (fab_clock),
        .reset_n   (rst_fab_n),
        .test_mode (test_mode),
        .reset     (fab_reset)
    );

    frm_reset_sync u_core_reset_fab (
        .clk       (fab_clock),
        .reset_n   (rst_core_n),
        .test_mode (test_mode),
        .reset     (core_reset_fab)
    );

    frm_reset_sync u_fab_reset_core (
        .clk       (core_clock),
        .reset_n   (rst_fab_n),
        .test_mode (test_mode),
        .reset     (fab_reset_core)
    );

    frm_phase u_phase (
        .clk_core       (core_clock),
        .clk_fab        (fab_clock),
        .core_reset     (core_reset),
        .core_reset_fab (core_reset_fab),
        .core_phase     (core_phase)
    );

    // -----------------------------------------------------------------------
    // Lane decode and CRC
    // -----------------------------------------------------------------------

    logic         in_valid;
    logic [7:0]   in_ctrl;
    logic [511:0] in_data;
    logic [511:0] dec_data;
    logic [7:0]   dec_keep;
    logic [3:0]   pkt_count;
    logic         pkt_end;
    logic [3:0]   pkt_end_count;
    logic [3:0]   pkt_end_bytes;
    logic         pkt_end_error;
    logic         pkt_end_runt;
    logic [15:0]  pkt_end_length;
    logic [4:0]   pkt_end_stamp;
    logic [7:0]   pkt_end_lanes;
    logic         pkt_start;
    logic [7:0]   pkt_start_channel;
    logic [7:0]   pkt_start_lanes;
    logic         pkt_through;
    logic [3:0]   dec_proto_errors;
    logic [2:0]   dec_runt_drops;
    logic [7:0]   crc_error;
    logic [3:0]   dec_crc_errors;

    frm_lane_decode u_decode (
        .clk               (core_clock),
        .core_reset        (core_reset),
        .test_mode         (test_mode),
        .rx_valid          (rx_valid),
        .rx_ctrl           (rx_ctrl),
        .rx_data           (rx_data),
        .in_valid          (in_valid),
        .in_ctrl           (in_ctrl),
        .in_data           (in_data),
        .dec_data          (dec_data),
        .dec_keep          (dec_keep),
        .pkt_count         (pkt_count),
        .pkt_end           (pkt_end),
        .pkt_end_count     (pkt_end_count),
        .pkt_end_bytes     (pkt_end_bytes),
        .pkt_end_error     (pkt_end_error),
        .pkt_end_runt      (pkt_end_runt),
        .pkt_end_length    (pkt_end_length),
        .pkt_end_stamp     (pkt_end_stamp),
        .pkt_end_lanes     (pkt_end_lanes),
        .pkt_start         (pkt_start),
        .pkt_start_channel (pkt_start_channel),
        .pkt_start_lanes   (pkt_start_lanes),
        .pkt_through       (pkt_through),
        .dec_proto_errors  (dec_proto_errors),
        .dec_runt_drops    (dec_runt_drops)
    );

    frm_crc24 u_crc (
        .clk            (core_clock),
        .core_reset     (core_reset),
        .in_valid       (in_valid),
        .in_ctrl        (in_ctrl),
        .in_data        (in_data),
        .crc_error      (crc_error),
        .dec_crc_errors (dec_crc_errors)
    );

    // -----------------------------------------------------------------------
    // Compaction
    // -----------------------------------------------------------------------

    logic [3:0]   cmp_count;
    logic [511:0] cmp_data;
    logic         cmp_end;
    logic [3:0]   cmp_end_count;
    logic [3:0]   cmp_end_bytes;
    logic         cmp_end_error;
    logic         cmp_end_runt;
    logic [15:0]  cmp_end_length;
    logic [4:0]   cmp_end_stamp;
    logic         cmp_start;
    logic [7:0]   cmp_start_channel;

    frm_compact u_compact (
        .clk               (core_clock),
        .test_mode         (test_mode),
        .dec_data          (dec_data),
        .dec_keep          (dec_keep),
        .pkt_count         (pkt_count),
        .pkt_end           (pkt_end),
        .pkt_end_count     (pkt_end_count),
        .pkt_end_bytes     (pkt_end_bytes),
        .pkt_end_error     (pkt_end_error),
        .pkt_end_runt      (pkt_end_runt),
        .pkt_end_length    (pkt_end_length),
        .pkt_end_stamp     (pkt_end_stamp),
        .pkt_end_lanes     (pkt_end_lanes),
        .pkt_start         (pkt_start),
        .pkt_start_channel (pkt_start_channel),
        .pkt_start_lanes   (pkt_start_lanes),
        .pkt_through       (pkt_through),
        .crc_error         (crc_error),
        .cmp_count         (cmp_count),
        .cmp_data          (cmp_data),
        .cmp_end           (cmp_end),
        .cmp_end_count     (cmp_end_count),
        .cmp_end_bytes     (cmp_end_bytes),
        .cmp_end_error     (cmp_end_error),
        .cmp_end_runt      (cmp_end_runt),
        .cmp_end_length    (cmp_end_length),
        .cmp_end_stamp     (cmp_end_stamp),
        .cmp_start         (cmp_start),
        .cmp_start_channel (cmp_start_channel)
    );

    // -----------------------------------------------------------------------
    // Packet buffer
    // -----------------------------------------------------------------------

    logic [7:0]                        buffer_read_enable;
    logic [WORD_BITS-1:0]              buffer_read_word;
    logic [1023:0]                     buffer_read_data;
    logic [WORD_BITS:0]                read_position_word;
    logic [2:0]                        prefetch_room;
    logic [1:0]                        desc_push_count;
    logic [2*(WORD_BITS+16)-1:0]       desc_push_data;
    logic                              done_valid;
    logic [7:0]                        done_channel;
    logic                              done_good;
    logic [15:0]                       done_length;
    logic                              done_overflow;
    logic                              latency_valid;
    logic [4:0]                        latency_cycles;

    frm_packer #(
        .WORD_BITS (WORD_BITS)
    ) u_packer (
        .clk_core           (core_clock),
        .core_reset         (core_reset),
        .core_phase         (core_phase),
        .cmp_count          (cmp_count),
        .cmp_data           (cmp_data),
        .cmp_end            (cmp_end),
        .cmp_end_count      (cmp_end_count),
        .cmp_end_bytes      (cmp_end_bytes),
        .cmp_end_error      (cmp_end_error),
        .cmp_end_runt       (cmp_end_runt),
        .cmp_end_length     (cmp_end_length),
        .cmp_end_stamp      (cmp_end_stamp),
        .cmp_start          (cmp_start),
        .cmp_start_channel  (cmp_start_channel),
        .buffer_read_enable (buffer_read_enable),
        .buffer_read_word   (buffer_read_word),
        .buffer_read_data   (buffer_read_data),
        .read_position_word (read_position_word),
        .prefetch_room      (prefetch_room),
        .desc_push_count    (desc_push_count),
        .desc_push_data     (desc_push_data),
        .done_valid         (done_valid),
        .done_channel       (done_channel),
        .done_good          (done_good),
        .done_length        (done_length),
        .done_overflow      (done_overflow),
        .latency_valid      (latency_valid),
        .latency_cycles     (latency_cycles)
    );

    // -----------------------------------------------------------------------
    // Reader and gearbox
    // -----------------------------------------------------------------------

    logic          credit_fab;
    logic          reader_up_core;
    logic          word_valid_core;
    logic [1023:0] xfer_core_data;
    logic [15:0]   xfer_core_valid;
    logic [15:0]   xfer_core_sop;
    logic [15:0]   xfer_core_eop;
    logic [47:0]   xfer_core_empty;
    logic [127:0]  xfer_core_chan;

    frm_reader #(
        .WORD_BITS (WORD_BITS)
    ) u_reader (
        .clk_core           (core_clock),
        .clk_fab            (fab_clock),
        .core_reset         (core_reset),
        .fab_reset_core     (fab_reset_core),
        .core_phase         (core_phase),
        .desc_push_count    (desc_push_count),
        .desc_push_data     (desc_push_data),
        .prefetch_room      (prefetch_room),
        .buffer_read_enable (buffer_read_enable),
        .buffer_read_word   (buffer_read_word),
        .buffer_read_data   (buffer_read_data),
        .read_position_word (read_position_word),
        .credit_fab         (credit_fab),
        .reader_up_core     (reader_up_core),
        .word_valid_core    (word_valid_core),
        .xfer_core_data     (xfer_core_data),
        .xfer_core_valid    (xfer_core_valid),
        .xfer_core_sop      (xfer_core_sop),
        .xfer_core_eop      (xfer_core_eop),
        .xfer_core_empty    (xfer_core_empty),
        .xfer_core_chan     (xfer_core_chan)
    );

    frm_gearbox #(
        .SKID_WORDS (SKID_WORDS)
    ) u_gearbox (
        .clk_fab         (fab_clock),
        .fab_reset       (fab_reset),
        .core_reset_fab  (core_reset_fab),
        .test_mode       (test_mode),
        .word_valid_core (word_valid_core),
        .xfer_core_data  (xfer_core_data),
        .xfer_core_valid (xfer_core_valid),
        .xfer_core_sop   (xfer_core_sop),
        .xfer_core_eop   (xfer_core_eop),
        .xfer_core_empty (xfer_core_empty),
        .xfer_core_chan  (xfer_core_chan),
        .reader_up_core  (reader_up_core),
        .credit_fab      (credit_fab),
        .fab_ready       (fab_ready),
        .fab_valid       (fab_valid),
        .fab_data        (fab_data),
        .fab_sop         (fab_sop),
        .fab_eop         (fab_eop),
        .fab_err         (fab_err),
        .fab_empty       (fab_empty),
        .fab_chan        (fab_chan)
    );

    // -----------------------------------------------------------------------
    // Statistics and AHB-Lite slave
    // -----------------------------------------------------------------------

    logic        stat_request_fab;
    logic [9:0]  stat_address_fab;
    logic        stat_clear_fab;
    logic [31:0] xfer_core_rdata;
    logic        stat_done_core;
    logic        core_up_core;

    frm_stats #(
        .STAT_CHANNELS (STAT_CHANNELS)
    ) u_stats (
        .clk_core         (core_clock),
        .clk_fab          (fab_clock),
        .core_reset       (core_reset),
        .core_phase       (core_phase),
        .test_mode        (test_mode),
        .dec_crc_errors   (dec_crc_errors),
        .dec_proto_errors (dec_proto_errors),
        .dec_runt_drops   (dec_runt_drops),
        .done_valid       (done_valid),
        .done_channel     (done_channel),
        .done_good        (done_good),
        .done_length      (done_length),
        .done_overflow    (done_overflow),
        .latency_valid    (latency_valid),
        .latency_cycles   (latency_cycles),
        .stat_request_fab (stat_request_fab),
        .stat_address_fab (stat_address_fab),
        .stat_clear_fab   (stat_clear_fab),
        .xfer_core_rdata  (xfer_core_rdata),
        .stat_done_core   (stat_done_core),
        .core_up_core     (core_up_core)
    );

    frm_ahb #(
        .STAT_CHANNELS (STAT_CHANNELS)
    ) u_ahb (
        .clk_fab          (fab_clock),
        .fab_reset        (fab_reset),
        .core_reset_fab   (core_reset_fab),
        .ahb_hsel         (ahb_hsel),
        .ahb_haddr        (ahb_haddr),
        .ahb_htrans       (ahb_htrans),
        .ahb_hwrite       (ahb_hwrite),
        .ahb_hready       (ahb_hready),
        .ahb_hwdata       (ahb_hwdata),
        .ahb_hrdata       (ahb_hrdata),
        .ahb_hreadyout    (ahb_hreadyout),
        .ahb_hresp        (ahb_hresp),
        .stat_request_fab (stat_request_fab),
        .stat_address_fab (stat_address_fab),
        .stat_clear_fab   (stat_clear_fab),
        .xfer_core_rdata  (xfer_core_rdata),
        .stat_done_core   (stat_done_core),
        .core_up_core     (core_up_core)
    );

    // -----------------------------------------------------------------------
    // Scan
    // -----------------------------------------------------------------------

    // Chains are stitched in layout, which drives these outputs then
    assign scan_out = '0;

endmodule

// ---------------------------------------------------------------------------
// frm_gearbox.sv    Output stream, skid buffer and credits
// ---------------------------------------------------------------------------

module frm_gearbox #(
    parameter int SKID_WORDS = 3
) (
    input  logic          clk_fab,
    input  logic          fab_reset,
    input  logic          core_reset_fab,
    input  logic          test_mode,

    input  logic          word_valid_core,
    input  logic [1023:0] xfer_core_data,
    input  logic [15:0]   xfer_core_valid,
    input  logic [15:0]   xfer_core_sop,
    input  logic [15:0]   xfer_core_eop,
    input  logic [47:0]   xfer_core_empty,
    input  logic [127:0]  xfer_core_chan,
    input  logic          reader_up_core,
    output logic          credit_fab,

    input  logic          fab_ready,
    output logic [15:0]   fab_valid,
    output logic [1023:0] fab_data,
    output logic [15:0]   fab_sop,
    output logic [15:0]   fab_eop,
    output logic [15:0]   fab_err,
    output logic [47:0]   fab_empty,
    output logic [127:0]  fab_chan
);

    localparam int SLICES     = 8;
    localparam int CAPACITY   = SKID_WORDS + 1;
    localparam int COUNT_BITS = $clog2(2 * CAPACITY + 1);

    // -----------------------------------------------------------------------
    // Link state
    // -----------------------------------------------------------------------

    // After a core reset the link stays down until the output no longer
    // holds a word from before the reset, so that the closing segment goes
    // out ahead of every later word.
    logic flushing;
    logic link_up;
    logic arrive;
    logic arrive_keep;

    assign link_up     = ~fab_reset & ~core_reset_fab & reader_up_core & ~flushing;
    assign arrive      = word_valid_core & link_up;
    assign arrive_keep = arrive & (|xfer_core_valid);

    // -----------------------------------------------------------------------
    // Output word state
    // -----------------------------------------------------------------------

    logic output_full;
    logic take;
    logic output_free;
    logic output_err;

    assign output_full = |fab_valid;
    assign take        = output_full & fab_ready;
    assign output_free = ~output_full | take;

    // Packet open at the output after this edge
    logic       last_eop;
    logic [7:0] last_channel;
    logic       packet_open;
    logic [7:0] open_channel;
    logic       open_after_take;
    logic [7:0] channel_after_take;

    always_comb begin
        last_eop     = 1'b0;
        last_channel = '0;
        for (int s = 0; s < 16; s++) begin
            if (fab_valid[s]) begin
                last_eop     = fab_eop[s];
                last_channel = fab_chan[8*s +: 8];
            end
        end
    end

    assign open_after_take    = take ? ~last_eop : packet_open;
    assign channel_after_take = take ? last_channel : open_channel;

    // -----------------------------------------------------------------------
    // Skid buffer control
    // -----------------------------------------------------------------------

    logic [COUNT_BITS-1:0] skid_count;
    logic [SKID_WORDS-1:0] skid_head;
    logic [SKID_WORDS-1:0] skid_tail;
    logic                  skid_usable;

    assign skid_usable = (skid_count != '0) & link_up;

    // Output source, one-hot
    logic                  select_close;
    logic                  select_incoming;
    logic [SKID_WORDS-1:0] select_entry;
    logic                  skid_pop;
    logic                  skid_write;
    logic                  output_load;
    logic                  output_full_next;

    assign select_close    = flushing & open_after_take & output_free;
    assign select_incoming = ~select_close & ~skid_usable & arrive_keep;
    assign select_entry    = (~select_close & skid_usable) ? skid_head : '0;

    assign skid_pop    = output_free & ~select_close & skid_usable;
    assign skid_write  = arrive_keep & ~(output_free & ~skid_usable);
    assign output_load = fab_reset | take | (~output_full & (select_close | skid_usable | arrive_keep));

    assign output_full_next = output_free ? (select_close | skid_usable | arrive_keep) : 1'b1;

    logic [COUNT_BITS-1:0] skid_count_next;

    assign skid_count_next = skid_count + COUNT_BITS'(skid_write) - COUNT_BITS'(skid_pop);

    always_ff @(posedge clk_fab) begin
        if (!link_up) begin
            skid_count <= '0;
            skid_head  <= SKID_WORDS'(1);
            skid_tail  <= SKID_WORDS'(1);
        end else begin
            skid_count <= skid_count_next;
            if (skid_pop) begin
                skid_head <= {skid_head[SKID_WORDS-2:0], skid_head[SKID_WORDS-1]};
            end
            if (skid_write) begin
                skid_tail <= {skid_tail[SKID_WORDS-2:0], skid_tail[SKID_WORDS-1]};
            end
        end
    end

    // -----------------------------------------------------------------------
    // Credits
    // -----------------------------------------------------------------------

    // Every granted credit holds a place in the output register or the
    // skid buffer until its word leaves, so no word in flight is lost.
    logic [COUNT_BITS-1:0] outstanding;
    logic [COUNT_BITS-1:0] outstanding_left;
    logic [COUNT_BITS-1:0] committed;
    logic                  grant;

    assign outstanding_left = outstanding - COUNT_BITS'(arrive);
    assign committed        = COUNT_BITS'(output_full_next) + skid_count_next + outstanding_left;
    assign grant            = link_up & (committed < COUNT_BITS'(CAPACITY));

    always_ff @(posedge clk_fab) begin
        if (!link_up) begin
            outstanding <= '0;
        end else begin
            outstanding <= outstanding_left + COUNT_BITS'(grant);
        end
    end

    always_ff @(posedge clk_fab) begin
        if (fab_reset) begin
            credit_fab <= 1'b0;
        end else begin
            credit_fab <= grant;
        end
    end

    // -----------------------------------------------------------------------
    // Packet state and closing segment
    // -----------------------------------------------------------------------

    always_ff @(posedge clk_fab) begin
        if (fab_reset) begin
            flushing     <= 1'b0;
            packet_open  <= 1'b0;
            open_channel <= '0;
            output_err   <= 1'b0;
        end else begin
            if (core_reset_fab) begin
                flushing <= 1'b1;
            end else if (~output_full | take | output_err) begin
                flushing <= 1'b0;
            end
            packet_open  <= open_after_take & ~select_close;
            open_channel <= channel_after_take;
            if (output_load) begin
                output_err <= select_close;
            end
        end
    end

    assign fab_err = {15'd0, output_err};

    // -----------------------------------------------------------------------
    // Slices of two segments
    // -----------------------------------------------------------------------

    for (genvar k = 0; k < SLICES; k++) begin : slice
        logic [127:0] incoming_data;
        logic [1:0]   incoming_valid;
        logic [1:0]   incoming_sop;
        logic [1:0]   incoming_eop;
        logic [5:0]   incoming_empty;
        logic [15:0]  incoming_chan;

        assign incoming_data  = xfer_core_data[128*k +: 128];
        assign incoming_valid = xfer_core_valid[2*k +: 2];
        assign incoming_sop   = xfer_core_sop[2*k +: 2];
        assign incoming_eop   = xfer_core_eop[2*k +: 2];
        assign incoming_empty = xfer_core_empty[6*k +: 6];
        assign incoming_chan  = xfer_core_chan[16*k +: 16];

        // Skid entries
        wire [127:0] entry_data  [SKID_WORDS];
        wire [1:0]   entry_valid [SKID_WORDS];
        wire [1:0]   entry_sop   [SKID_WORDS];
        wire [1:0]   entry_eop   [SKID_WORDS];
        wire [5:0]   entry_empty [SKID_WORDS];
        wire [15:0]  entry_chan  [SKID_WORDS];

        for (genvar e = 0; e < SKID_WORDS; e++) begin : entry
            logic entry_enable;
            logic entry_clock;

            assign entry_enable = skid_write & skid_tail[e];

            frm_clock_gate u_gate (
                .clk         (clk_fab),
                .enable      (entry_enable),
                .test_enable (test_mode),
                .gated_clk   (entry_clock)
            );

            logic [127:0] held_data;
            logic [1:0]   held_valid;
            logic [1:0]   held_sop;
            logic [1:0]   held_eop;
            logic [5:0]   held_empty;
            logic [15:0]  held_chan;

            always_ff @(posedge entry_clock) begin
                held_data  <= incoming_data;
                held_valid <= incoming_valid;
                held_sop   <= incoming_sop;
                held_eop   <= incoming_eop;
                held_empty <= incoming_empty;
                held_chan  <= incoming_chan;
            end

            assign entry_data[e]  = held_data;
            assign entry_valid[e] = held_valid;
            assign entry_sop[e]   = held_sop;
            assign entry_eop[e]   = held_eop;
            assign entry_empty[e] = held_empty;
            assign entry_chan[e]  = held_chan;
        end

        // Output source mux
        logic [127:0] next_data;
        logic [1:0]   next_valid;
        logic [1:0]   next_sop;
        logic [1:0]   next_eop;
        logic [5:0]   next_empty;
        logic [15:0]  next_chan;

        always_comb begin
            next_data  = {128{select_incoming}} & incoming_data;
            next_valid = {2{select_incoming}} & incoming_valid;
            next_sop   = {2{select_incoming}} & incoming_sop;
            next_eop   = {2{select_incoming}} & incoming_eop;
            next_empty = {6{select_incoming}} & incoming_empty;
            next_chan  = {16{select_incoming}} & incoming_chan;
            for (int e = 0; e < SKID_WORDS; e++) begin
                next_data  = next_data  | ({128{select_entry[e]}} & entry_data[e]);
                next_valid = next_valid | ({2{select_entry[e]}} & entry_valid[e]);
                next_sop   = next_sop   | ({2{select_entry[e]}} & entry_sop[e]);
                next_eop   = next_eop   | ({2{select_entry[e]}} & entry_eop[e]);
                next_empty = next_empty | ({6{select_entry[e]}} & entry_empty[e]);
                next_chan  = next_chan  | ({16{select_entry[e]}} & entry_chan[e]);
            end
        end

        // The closing segment takes segment 0 with data and empty at zero
        logic [1:0]  close_mark;
        logic [15:0] close_chan;

        if (k == 0) begin : closing
            assign close_mark = {1'b0, select_close};
            assign close_chan = {8'd0, select_close ? channel_after_take : 8'd0};
        end else begin : no_closing
            assign close_mark = 2'b00;
            assign close_chan = 16'd0;
        end

        // Output register
        logic output_clock;

        frm_clock_gate u_output_gate (
            .clk         (clk_fab),
            .enable      (output_load),
            .test_enable (test_mode),
            .gated_clk   (output_clock)
        );

        logic [127:0] offer_data;
        logic [1:0]   offer_valid;
        logic [1:0]   offer_sop;
        logic [1:0]   offer_eop;
        logic [5:0]   offer_empty;
        logic [15:0]  offer_chan;

        always_ff @(posedge output_clock) begin
            offer_data  <= next_data;
            offer_empty <= next_empty;
            offer_chan  <= next_chan | close_chan;
        end

        always_ff @(posedge output_clock) begin
            if (fab_reset) begin
                offer_valid <= '0;
                offer_sop   <= '0;
                offer_eop   <= '0;
            end else begin
                offer_valid <= next_valid | close_mark;
                offer_sop   <= next_sop;
                offer_eop   <= next_eop | close_mark;
            end
        end

        // The reset masks the word from the cycle in which it takes effect
        assign fab_data[128*k +: 128] = offer_data;
        assign fab_valid[2*k +: 2]    = offer_valid & ~{2{fab_reset}};
        assign fab_sop[2*k +: 2]      = offer_sop;
        assign fab_eop[2*k +: 2]      = offer_eop;
        assign fab_empty[6*k +: 6]    = offer_empty;
        assign fab_chan[16*k +: 16]   = offer_chan;
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    skid_never_overflows :
        assert property (@(posedge clk_fab) disable iff (fab_reset !== 1'b0)
                         !skid_write || (skid_count < COUNT_BITS'(SKID_WORDS)));

    word_has_credit :
        assert property (@(posedge clk_fab) disable iff (fab_reset !== 1'b0)
                         !arrive || (outstanding != '0));

    output_load_when_free :
        assert property (@(posedge clk_fab) disable iff (fab_reset !== 1'b0)
                         !output_load || output_free);

endmodule

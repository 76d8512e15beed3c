// ---------------------------------------------------------------------------
// frm_lane_decode.sv    Input register, control decode and packet state
// ---------------------------------------------------------------------------

module frm_lane_decode (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         test_mode,

    input  logic         rx_valid,
    input  logic [7:0]   rx_ctrl,
    input  logic [511:0] rx_data,

    output logic         in_valid,
    output logic [7:0]   in_ctrl,
    output logic [511:0] in_data,

    output logic [511:0] dec_data,
    output logic [7:0]   dec_keep,

    output logic [3:0]   pkt_count,
    output logic         pkt_end,
    output logic [3:0]   pkt_end_count,
    output logic [3:0]   pkt_end_bytes,
    output logic         pkt_end_error,
    output logic         pkt_end_runt,
    output logic [15:0]  pkt_end_length,
    output logic [4:0]   pkt_end_stamp,
    output logic [7:0]   pkt_end_lanes,
    output logic         pkt_start,
    output logic [7:0]   pkt_start_channel,
    output logic [7:0]   pkt_start_lanes,
    output logic         pkt_through,

    output logic [3:0]   dec_proto_errors,
    output logic [2:0]   dec_runt_drops
);

    // -----------------------------------------------------------------------
    // Helpers
    // -----------------------------------------------------------------------

    // Lanes low to high - 1
    function automatic logic [7:0] lanes(input int low, input int high);
        return (high > low) ? 8'((9'h1 << high) - (9'h1 << low)) : 8'h0;
    endfunction

    function automatic logic [3:0] count_ones(input logic [7:0] bits);
        logic [1:0] pair [4];
        logic [2:0] quad [2];
        for (int k = 0; k < 4; k++) begin
            pair[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k+1]};
        end
        for (int k = 0; k < 2; k++) begin
            quad[k] = {1'b0, pair[2*k]} + {1'b0, pair[2*k+1]};
        end
        return {1'b0, quad[0]} + {1'b0, quad[1]};
    endfunction

    // -----------------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        in_valid <= rx_valid & ~core_reset;
        in_ctrl  <= rx_ctrl;
        in_data  <= rx_data;
    end

    // Cleared only by the core reset, so that a count kept elsewhere by the
    // same rule holds the same value in every cycle
    logic [4:0] cycle_count;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            cycle_count <= 5'd0;
        end else begin
            cycle_count <= cycle_count + 5'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Word fields
    // -----------------------------------------------------------------------

    logic [7:0]      control;
    logic [7:0]      block;
    logic [7:0]      burst;
    logic [7:0]      sop;
    logic [7:0]      plain;
    logic [7:0]      eop;
    logic [7:0]      eop_good;
    logic [7:0]      reserved;
    logic [7:0][7:0] channel;
    logic [7:0][3:0] bytes;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            control[i]  = in_valid & in_ctrl[i];
            block[i]    = in_valid & ~in_ctrl[i];
            burst[i]    = control[i] & in_data[64*i+62];
            sop[i]      = burst[i] & in_data[64*i+61];
            plain[i]    = burst[i] & ~in_data[64*i+61];
            eop[i]      = control[i] & |in_data[64*i+57 +: 4];
            eop_good[i] = control[i] & in_data[64*i+60];
            reserved[i] = control[i] & ~in_data[64*i+60] & |in_data[64*i+58 +: 2];
            channel[i]  = in_data[64*i+32 +: 8];
            bytes[i]    = {1'b0, in_data[64*i+57 +: 3]};
            if (!eop_good[i] || bytes[i] == 4'd0) begin
                bytes[i] = 4'd8;
            end
        end
    end

    // -----------------------------------------------------------------------
    // SOP positions
    // -----------------------------------------------------------------------

    logic [7:0]      sop_below;
    logic [7:0]      sop_above;
    logic [7:0]      last_sop;
    logic [7:0][7:0] nearest_sop;

    // nearest_sop[i][j]: lane j holds the last SOP below lane i
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            sop_below[i]   = |(sop & lanes(0, i));
            sop_above[i]   = |(sop & lanes(i + 1, 8));
            nearest_sop[i] = 8'h0;
            for (int j = 0; j < i; j++) begin
                nearest_sop[i][j] = sop[j] & ~|(sop & lanes(j + 1, i));
            end
        end
        last_sop = sop & ~sop_above;
    end

    // -----------------------------------------------------------------------
    // Channel continuity
    // -----------------------------------------------------------------------

    // A burst word without SOP continues the packet opened by the nearest
    // SOP below it, or the carried packet. Every pair of lanes is compared at
    // once, so that the channel never passes through a lane-by-lane chain.
    logic            open_state;
    logic [7:0]      open_channel;
    logic [7:0]      carried_same;
    logic [7:0]      same;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            carried_same[i] = channel[i] == open_channel;
            same[i]         = ~sop_below[i] & carried_same[i];
            for (int j = 0; j < i; j++) begin
                same[i] = same[i] | (nearest_sop[i][j] & (channel[i] == channel[j]));
            end
        end
    end

    // -----------------------------------------------------------------------
    // Carried packet end
    // -----------------------------------------------------------------------

    // First word that ends the carried packet
    logic [7:0]      end_event;
    logic [7:0]      before_end;
    logic [7:0]      first_end;
    logic            packet_end;
    logic            through;
    logic            end_error;
    logic [7:0][3:0] blocks_below;
    logic [7:0][3:0] blocks_above;
    logic [3:0]      end_count;
    logic [3:0]      end_bytes;

    always_comb begin
        end_event = control & (sop | eop | (plain & ~carried_same));
        for (int i = 0; i < 8; i++) begin
            before_end[i]   = ~|(end_event & lanes(0, i));
            blocks_below[i] = count_ones(block & lanes(0, i));
            blocks_above[i] = count_ones(block & lanes(i + 1, 8));
        end
        first_end = end_event & before_end & {8{open_state}};

        packet_end = |first_end;
        through    = open_state & ~|end_event;
        end_error  = ~|(first_end & eop_good);

        end_count = 4'd0;
        end_bytes = 4'd0;
        for (int i = 0; i < 8; i++) begin
            end_count = end_count | ({4{first_end[i]}} & blocks_below[i]);
            end_bytes = end_bytes | ({4{first_end[i]}} & bytes[i]);
        end
    end

    // -----------------------------------------------------------------------
    // Packet start
    // -----------------------------------------------------------------------

    // Only the packet of the cycle's last SOP can stay open past lane 7. It
    // does when no later control word closes it.
    logic [7:0] after_last;
    logic [7:0] close_last;
    logic       packet_start;
    logic [7:0] start_channel;
    logic [7:0] start_lanes;
    logic [3:0] start_count;
    logic [3:0] block_count;

    always_comb begin
        after_last   = sop_below & ~sop_above & ~sop;
        close_last   = control & after_last & (eop | (plain & ~same));
        packet_start = |sop & ~|close_last;
        start_lanes  = ~sop_above & (sop_below | sop);
        block_count  = count_ones(block);

        start_channel = 8'h0;
        start_count   = 4'd0;
        for (int i = 0; i < 8; i++) begin
            start_channel = start_channel | ({8{last_sop[i]}} & channel[i]);
            start_count   = start_count | ({4{last_sop[i]}} & blocks_above[i]);
        end
    end

    // -----------------------------------------------------------------------
    // Admission
    // -----------------------------------------------------------------------

    // A block is kept while the carried packet is open, or after the last
    // SOP when that packet stays open. Every other block lies outside a
    // packet or in a packet that opens and closes in this cycle.
    logic [7:0] keep;

    assign keep = block & ((before_end & {8{open_state}}) | (start_lanes & {8{packet_start}}));

    // -----------------------------------------------------------------------
    // Packet state
    // -----------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (core_reset) begin
            open_state <= 1'b0;
        end else begin
            open_state <= packet_start | through;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            open_channel <= 8'h0;
        end else if (|sop) begin
            open_channel <= start_channel;
        end
    end

    // -----------------------------------------------------------------------
    // Protocol error terms
    // -----------------------------------------------------------------------

    // Each lane maps the open state x to (x & pass) | sop, and shows a
    // protocol error by its term for an open or a closed state. The open
    // state of every lane is resolved in the next stage. Lane 7's map is
    // not needed there, because the state register holds its result.
    logic [6:0] pass;
    logic [7:0] error_open;
    logic [7:0] error_closed;

    always_comb begin
        pass         = ~control[6:0] | (~eop[6:0] & ~burst[6:0]) | (plain[6:0] & ~eop[6:0] & same[6:0]);
        error_open   = reserved | (sop & ~eop) | (plain & ~eop & ~same);
        error_closed = reserved | block | eop | plain;
    end

    // -----------------------------------------------------------------------
    // Decode register
    // -----------------------------------------------------------------------

    logic       dec_end;
    logic [3:0] dec_end_count;
    logic [3:0] dec_end_bytes;
    logic       dec_end_error;
    logic [7:0] dec_end_lanes;
    logic [4:0] dec_stamp;
    logic       dec_start;
    logic [7:0] dec_start_channel;
    logic [7:0] dec_start_lanes;
    logic [3:0] dec_start_count;
    logic       dec_through;
    logic [3:0] dec_block_count;
    logic       dec_open;
    logic [7:0] dec_sop;
    logic [6:0] dec_pass;
    logic [7:0] dec_error_open;
    logic [7:0] dec_error_closed;

    // The data half loads only in cycles with a data block, so that an idle
    // link stops the clock of 512 flops.
    logic data_clk;

    frm_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (|block),
        .test_enable (test_mode),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        dec_data <= in_data;
    end

    always_ff @(posedge clk) begin
        dec_keep          <= keep;
        dec_end           <= packet_end;
        dec_end_count     <= end_count;
        dec_end_bytes     <= end_bytes;
        dec_end_error     <= end_error;
        dec_end_lanes     <= before_end;
        dec_stamp         <= cycle_count;
        dec_start         <= packet_start;
        dec_start_channel <= start_channel;
        dec_start_lanes   <= start_lanes;
        dec_start_count   <= start_count;
        dec_through       <= through;
        dec_block_count   <= block_count;
        dec_open          <= open_state;
        dec_sop           <= sop;
        dec_pass          <= pass;
        dec_error_open    <= error_open;
        dec_error_closed  <= error_closed;
    end

    // -----------------------------------------------------------------------
    // Open state prefix
    // -----------------------------------------------------------------------

    // The lane maps combine like carries, in three Kogge-Stone levels
    logic [3:0][6:0] level_set;
    logic [3:0][6:0] level_pass;
    logic [6:0]      open_after;
    logic [7:0]      open_before;
    logic [7:0]      proto;

    always_comb begin
        level_set[0]  = dec_sop[6:0];
        level_pass[0] = dec_pass;
        for (int l = 0; l < 3; l++) begin
            level_set[l+1]  = level_set[l];
            level_pass[l+1] = level_pass[l];
            for (int i = 1 << l; i < 7; i++) begin
                level_set[l+1][i]  = level_set[l][i] | (level_pass[l][i] & level_set[l][i-(1<<l)]);
                level_pass[l+1][i] = level_pass[l][i] & level_pass[l][i-(1<<l)];
            end
        end

        open_after  = level_set[3] | (level_pass[3] & {7{dec_open}});
        open_before = {open_after, dec_open};
        proto       = (open_before & dec_error_open) | (~open_before & dec_error_closed);
    end

    // -----------------------------------------------------------------------
    // Packet length
    // -----------------------------------------------------------------------

    // blocks counts the open packet's blocks before the cycle in the decode
    // register. A packet open across the whole cycle owns every block of the
    // cycle. The count saturates, and lengths above 65535 bytes read 65535.
    // A short last block takes one block from the count and gives its bytes
    // as the low three bits.
    logic [13:0] blocks;
    logic [14:0] blocks_sum;
    logic        short_block;
    logic [14:0] whole_blocks;
    logic [4:0]  few_blocks;
    logic        runt;
    logic [15:0] length;

    always_comb begin
        blocks_sum   = {1'b0, blocks} + {11'd0, dec_block_count};
        short_block  = ~dec_end_bytes[3];
        whole_blocks = {1'b0, blocks} + {11'd0, dec_end_count} - {14'd0, short_block};
        few_blocks   = {1'b0, blocks[3:0]} + {1'b0, dec_end_count};
        runt         = ~|blocks[13:4] & (few_blocks < 5'd8 || (few_blocks == 5'd8 && short_block));

        length = {whole_blocks[12:0], dec_end_bytes[2:0] & {3{short_block}}};
        length = length | {16{|whole_blocks[14:13]}};
        length = length & {16{|blocks | |dec_end_count}};
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            blocks <= 14'd0;
        end else if (dec_start) begin
            blocks <= {10'd0, dec_start_count};
        end else begin
            blocks <= blocks_sum[13:0] | {14{blocks_sum[14]}};
        end
    end

    // -----------------------------------------------------------------------
    // Packet register
    // -----------------------------------------------------------------------

    logic [3:0] sop_count;

    assign sop_count = count_ones(dec_sop);

    always_ff @(posedge clk) begin
        pkt_count         <= count_ones(dec_keep);
        pkt_end           <= dec_end;
        pkt_end_count     <= dec_end_count;
        pkt_end_bytes     <= dec_end_bytes;
        pkt_end_error     <= dec_end_error;
        pkt_end_runt      <= dec_end & runt;
        pkt_end_length    <= length;
        pkt_end_stamp     <= dec_stamp;
        pkt_end_lanes     <= dec_end_lanes;
        pkt_start         <= dec_start;
        pkt_start_channel <= dec_start_channel;
        pkt_start_lanes   <= dec_start_lanes;
        pkt_through       <= dec_through;
        dec_proto_errors  <= count_ones(proto);
        dec_runt_drops    <= 3'(sop_count - {3'b000, dec_start});
    end

endmodule

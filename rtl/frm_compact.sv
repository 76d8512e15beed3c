// ---------------------------------------------------------------------------
// frm_compact.sv    Lane compaction and compacted stream register
// ---------------------------------------------------------------------------

module frm_compact (
    input  logic         clk,
    input  logic         test_mode,

    input  logic [511:0] dec_data,
    input  logic [7:0]   dec_keep,

    input  logic [3:0]   pkt_count,
    input  logic         pkt_end,
    input  logic [3:0]   pkt_end_count,
    input  logic [3:0]   pkt_end_bytes,
    input  logic         pkt_end_error,
    input  logic         pkt_end_runt,
    input  logic [15:0]  pkt_end_length,
    input  logic [4:0]   pkt_end_stamp,
    input  logic [7:0]   pkt_end_lanes,
    input  logic         pkt_start,
    input  logic [7:0]   pkt_start_channel,
    input  logic [7:0]   pkt_start_lanes,
    input  logic         pkt_through,
    input  logic [7:0]   crc_error,

    output logic [3:0]   cmp_count,
    output logic [511:0] cmp_data,
    output logic         cmp_end,
    output logic [3:0]   cmp_end_count,
    output logic [3:0]   cmp_end_bytes,
    output logic         cmp_end_error,
    output logic         cmp_end_runt,
    output logic [15:0]  cmp_end_length,
    output logic [4:0]   cmp_end_stamp,
    output logic         cmp_start,
    output logic [7:0]   cmp_start_channel
);

    // -----------------------------------------------------------------------
    // Lane selects
    // -----------------------------------------------------------------------

    // A kept block moves down by the number of removed lanes below it. The
    // moves are made by 1, 2 and then 4 lanes; in that order two kept blocks
    // never meet in one lane. select[s][p]: in step s, lane p takes the block
    // that sits in lane p + 2^s after the earlier steps. Block i sits there
    // when the low s bits of its move equal i - p - 2^s, so every select is
    // read straight from the keep mask. The selects of the later moves are
    // registered, so that they start from flops in the next cycle.
    logic [7:0][2:0] skip;
    logic [2:0][7:0] select;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            skip[i] = 3'd0;
            for (int j = 0; j < i; j++) begin
                skip[i] = skip[i] + {2'b00, ~dec_keep[j]};
            end
        end

        for (int s = 0; s < 3; s++) begin
            select[s] = 8'h0;
            for (int p = 0; p + (1 << s) < 8; p++) begin
                for (int i = p + (1 << s); i < 8 && i < p + (2 << s); i++) begin
                    if ((skip[i] & 3'((1 << s) - 1)) == 3'(i - p - (1 << s))) begin
                        select[s][p] = select[s][p] | (dec_keep[i] & skip[i][s]);
                    end
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // Move by 1
    // -----------------------------------------------------------------------

    logic [7:0][63:0] lanes_in;
    logic [7:0][63:0] moved_one;

    always_comb begin
        lanes_in  = dec_data;
        moved_one = lanes_in;
        for (int p = 0; p < 7; p++) begin
            if (select[0][p]) begin
                moved_one[p] = lanes_in[p+1];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Compaction register
    // -----------------------------------------------------------------------

    // Both data registers load only in cycles with a kept block
    logic [7:0][63:0] held_data;
    logic [5:0]       held_select_two;
    logic [3:0]       held_select_four;
    logic             held_clk;
    logic             stream_clk;

    frm_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (|dec_keep),
        .test_enable (test_mode),
        .gated_clk   (held_clk)
    );

    frm_clock_gate u_stream_gate (
        .clk         (clk),
        .enable      (|pkt_count),
        .test_enable (test_mode),
        .gated_clk   (stream_clk)
    );

    always_ff @(posedge held_clk) begin
        held_data <= moved_one;
    end

    always_ff @(posedge clk) begin
        held_select_two  <= select[1][5:0];
        held_select_four <= select[2][3:0];
    end

    // -----------------------------------------------------------------------
    // Moves by 2 and 4
    // -----------------------------------------------------------------------

    logic [7:0][63:0] moved_two;
    logic [7:0][63:0] packed_data;

    always_comb begin
        moved_two = held_data;
        for (int p = 0; p < 6; p++) begin
            if (held_select_two[p]) begin
                moved_two[p] = held_data[p+2];
            end
        end

        packed_data = moved_two;
        for (int p = 0; p < 4; p++) begin
            if (held_select_four[p]) begin
                packed_data[p] = moved_two[p+4];
            end
        end
    end

    // -----------------------------------------------------------------------
    // CRC errors of the open packet
    // -----------------------------------------------------------------------

    // A failed word errors every packet that is open across it: the carried
    // packet up to and including its end, and the packet that its own SOP
    // opens.
    logic crc_open;
    logic end_crc;

    assign end_crc = crc_open | |(crc_error & pkt_end_lanes);

    always_ff @(posedge clk) begin
        if (pkt_start) begin
            crc_open <= |(crc_error & pkt_start_lanes);
        end else begin
            crc_open <= pkt_through & (crc_open | |crc_error);
        end
    end

    // -----------------------------------------------------------------------
    // Compacted stream register
    // -----------------------------------------------------------------------

    always_ff @(posedge stream_clk) begin
        cmp_data <= packed_data;
    end

    always_ff @(posedge clk) begin
        cmp_count         <= pkt_count;
        cmp_end           <= pkt_end;
        cmp_end_count     <= pkt_end_count;
        cmp_end_bytes     <= pkt_end_bytes;
        cmp_end_error     <= pkt_end & (pkt_end_error | end_crc);
        cmp_end_runt      <= pkt_end_runt;
        cmp_end_length    <= pkt_end_length;
        cmp_end_stamp     <= pkt_end_stamp;
        cmp_start         <= pkt_start;
        cmp_start_channel <= pkt_start_channel;
    end

endmodule

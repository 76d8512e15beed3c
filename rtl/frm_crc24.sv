// ---------------------------------------------------------------------------
// frm_crc24.sv    Burst CRC-24 check over eight lanes
// ---------------------------------------------------------------------------

module frm_crc24 (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         in_valid,
    input  logic [7:0]   in_ctrl,
    input  logic [511:0] in_data,
    output logic [7:0]   crc_error,
    output logic [3:0]   dec_crc_errors
);

    // -----------------------------------------------------------------------
    // Matrices
    // -----------------------------------------------------------------------

    // Every term is taken in the frame of the cycle's end: a value is advanced
    // by the zero bits that still follow it in the cycle. A check of lane i
    // then compares with the expected register advanced the same way, which
    // needs no serial step, because the zero-input step is invertible.

    localparam logic [23:0] POLY   = 24'h328B63;
    localparam logic [23:0] SEED   = 24'hFFFFFF;
    localparam logic [23:0] INVERT = 24'hFFFFFF;

    function automatic logic [23:0] zero_step(input logic [23:0] state);
        return {state[22:0], 1'b0} ^ (state[23] ? POLY : 24'h0);
    endfunction

    function automatic logic [23:0] advance(input logic [23:0] state, input int steps);
        logic [23:0] value;
        value = state;
        for (int n = 0; n < steps; n++) begin
            value = zero_step(value);
        end
        return value;
    endfunction

    // Data bit p of lane m enters as POLY, then 64 * (7 - m) + p zero bits follow
    function automatic logic [23:0][63:0] data_taps(input int lane);
        logic [23:0] column;
        column = advance(POLY, 64 * (7 - lane));
        for (int p = 0; p < 64; p++) begin
            for (int k = 0; k < 24; k++) begin
                data_taps[k][p] = column[k];
            end
            column = zero_step(column);
        end
    endfunction

    function automatic logic [23:0][23:0] state_taps(input int steps);
        logic [23:0] column;
        for (int q = 0; q < 24; q++) begin
            column = advance(24'h1 << q, steps);
            for (int k = 0; k < 24; k++) begin
                state_taps[k][q] = column[k];
            end
        end
    endfunction

    // Seed of a span that starts at lane j, for j = 1 to 8
    function automatic logic [8:1][23:0] span_seeds();
        for (int j = 1; j <= 8; j++) begin
            span_seeds[j] = advance(SEED, 64 * (8 - j));
        end
    endfunction

    localparam logic [23:0][23:0] CYCLE_TAPS = state_taps(512);
    localparam logic [8:1][23:0]  SPAN_SEED  = span_seeds();

    // -----------------------------------------------------------------------
    // Lane terms
    // -----------------------------------------------------------------------

    // A control word enters with its CRC field as zero, so the low 24 data
    // bits count only in data blocks.
    logic [7:0][23:0] block_term;
    logic [7:0][23:0] check_term;

    for (genvar m = 0; m < 8; m++) begin : g_lane
        localparam logic [23:0][63:0] DATA_TAPS  = data_taps(m);
        localparam logic [23:0][23:0] CHECK_TAPS = state_taps(64 * (7 - m));
        localparam logic [23:0]       CHECK_BASE = advance(INVERT, 64 * (7 - m));

        logic [63:0] block;
        logic [23:0] upper;
        logic [23:0] lower;

        assign block = in_data[64*m +: 64];

        for (genvar k = 0; k < 24; k++) begin : g_bit
            assign upper[k]         = ^(block[63:24] & DATA_TAPS[k][63:24]);
            assign lower[k]         = ^(block[23:0] & DATA_TAPS[k][23:0]);
            assign check_term[m][k] = ^(block[23:0] & CHECK_TAPS[k]) ^ CHECK_BASE[k];
        end

        assign block_term[m] = upper ^ (lower & {24{~in_ctrl[m]}});
    end

    // -----------------------------------------------------------------------
    // Span masks
    // -----------------------------------------------------------------------

    // span[i][m]: lane m lies in the span that lane i closes
    logic [7:0][7:0] span;
    logic [7:0]      head;
    logic [7:0]      tail;
    logic [7:0]      first_lane;
    logic [7:0]      last_lane;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            span[i]    = 8'h0;
            span[i][i] = 1'b1;
            for (int m = i - 1; m >= 0; m--) begin
                span[i][m] = span[i][m+1] & ~in_ctrl[m];
            end
        end

        head[0] = 1'b1;
        for (int m = 1; m < 8; m++) begin
            head[m] = head[m-1] & ~in_ctrl[m-1];
        end

        tail[7] = 1'b1;
        for (int m = 6; m >= 0; m--) begin
            tail[m] = tail[m+1] & ~in_ctrl[m+1];
        end

        first_lane = in_ctrl & head;
        last_lane  = in_ctrl & tail;
    end

    // -----------------------------------------------------------------------
    // Syndromes
    // -----------------------------------------------------------------------

    // A span that starts after a control word of this cycle is checked here.
    // The first control word of the cycle closes a span that began earlier,
    // so its sum is compared with the carried register in the next stage.
    // Lane 0 only ever closes such a span.
    logic [7:1][23:0] syndrome;
    logic [7:1]       local_pass;
    logic [23:0]      first_sum;
    logic [23:0]      carry_sum;

    always_comb begin
        for (int i = 1; i < 8; i++) begin
            syndrome[i] = check_term[i];
            for (int k = 0; k < 24; k++) begin
                for (int m = 0; m <= i; m++) begin
                    syndrome[i][k] = syndrome[i][k] ^ (block_term[m][k] & span[i][m]);
                end
            end
            for (int l = 0; l < i; l++) begin
                syndrome[i] = syndrome[i] ^ ({24{in_ctrl[l] & span[i][l+1]}} & SPAN_SEED[l+1]);
            end
            local_pass[i] = ~|syndrome[i];
        end

        first_sum = 24'h0;
        carry_sum = 24'h0;
        for (int m = 0; m < 8; m++) begin
            first_sum = first_sum ^ ({24{head[m]}} & block_term[m]) ^ ({24{first_lane[m]}} & check_term[m]);
            carry_sum = carry_sum ^ ({24{tail[m] & ~in_ctrl[m]}} & block_term[m]) ^ ({24{last_lane[m]}} & SPAN_SEED[m+1]);
        end
    end

    // -----------------------------------------------------------------------
    // Span register
    // -----------------------------------------------------------------------

    logic        span_valid;
    logic [7:0]  span_ctrl;
    logic [7:1]  span_pass;
    logic [23:0] span_first;
    logic [23:0] span_carry;

    always_ff @(posedge clk) begin
        span_valid <= in_valid;
        span_ctrl  <= in_ctrl & {8{in_valid}};
        span_pass  <= local_pass;
        span_first <= first_sum;
        span_carry <= carry_sum;
    end

    // -----------------------------------------------------------------------
    // Carried span
    // -----------------------------------------------------------------------

    // carried holds the register before lane 0 of the cycle in the span
    // register; advanced is the same value in the frame of that cycle's end.
    logic [23:0] carried;
    logic [23:0] advanced;
    logic        first_pass;
    logic [7:0]  span_head;
    logic [7:1]  span_first_lane;

    always_comb begin
        for (int k = 0; k < 24; k++) begin
            advanced[k] = ^(carried & CYCLE_TAPS[k]);
        end
        first_pass = span_first == advanced;

        span_head[0] = 1'b1;
        for (int i = 1; i < 8; i++) begin
            span_head[i] = span_head[i-1] & ~span_ctrl[i-1];
        end
        span_first_lane = span_ctrl[7:1] & span_head[7:1];
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            carried <= SEED;
        end else if (span_valid && |span_ctrl) begin
            carried <= span_carry;
        end else if (span_valid) begin
            carried <= span_carry ^ advanced;
        end
    end

    // -----------------------------------------------------------------------
    // Results
    // -----------------------------------------------------------------------

    logic [7:0] lane_pass;
    logic [3:0] error_count;

    always_comb begin
        lane_pass[0] = first_pass;
        for (int i = 1; i < 8; i++) begin
            lane_pass[i] = span_first_lane[i] ? first_pass : span_pass[i];
        end
    end

    always_ff @(posedge clk) begin
        crc_error <= span_ctrl & ~lane_pass;
    end

    always_comb begin
        error_count = 4'd0;
        for (int i = 0; i < 8; i++) begin
            error_count = error_count + 4'(crc_error[i]);
        end
    end

    always_ff @(posedge clk) begin
        dec_crc_errors <= error_count;
    end

endmodule

// ---------------------------------------------------------------------------
// frm_reader.sv    Packet buffer read control and segment marks
// ---------------------------------------------------------------------------

module frm_reader #(
    parameter int WORD_BITS   = 8,
    parameter int PREFETCH    = 6,
    parameter int CREDIT_BITS = 3
) (
    input  logic                         clk_core,
    input  logic                         clk_fab,
    input  logic                         core_reset,
    input  logic                         fab_reset_core,
    input  logic                         core_phase,

    // Descriptors
    input  logic [1:0]                   desc_push_count,
    input  logic [2*(WORD_BITS+16)-1:0]  desc_push_data,
    output logic [2:0]                   prefetch_room,

    // Buffer
    output logic [7:0]                   buffer_read_enable,
    output logic [WORD_BITS-1:0]         buffer_read_word,
    input  logic [1023:0]                buffer_read_data,
    output logic [WORD_BITS:0]           read_position_word,

    // Gearbox
    input  logic                         credit_fab,
    output logic                         reader_up_core,
    output logic                         word_valid_core,
    output logic [1023:0]                xfer_core_data,
    output logic [15:0]                  xfer_core_valid,
    output logic [15:0]                  xfer_core_sop,
    output logic [15:0]                  xfer_core_eop,
    output logic [47:0]                  xfer_core_empty,
    output logic [127:0]                 xfer_core_chan
);

    localparam int POSITION_BITS   = WORD_BITS + 4;
    localparam int LAP_BITS        = POSITION_BITS + 1;
    localparam int DESCRIPTOR_BITS = WORD_BITS + 16;
    localparam int EMPTY_AT        = POSITION_BITS;
    localparam int CHANNEL_AT      = POSITION_BITS + 3;
    localparam int ERROR_AT        = POSITION_BITS + 11;

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    // High in the clk_core cycle that ends at a clk_fab edge
    logic                          late_cycle;

    // Read position and prefetched descriptors
    logic [LAP_BITS-1:0]                      read_position;
    logic                                     at_start;
    logic                                     drop_current;
    logic [PREFETCH-1:0][DESCRIPTOR_BITS-1:0] prefetch;
    logic [2:0]                               prefetch_count;
    logic [CREDIT_BITS-1:0]                   credits;
    logic                                     xfer_fab_credit;

    // Read in progress
    logic                          read_pending;
    logic                          read_capture;

    // -----------------------------------------------------------------------
    // Read decision, once per clk_fab cycle
    // -----------------------------------------------------------------------

    logic [WORD_BITS-1:0]          word;
    logic [3:0]                    offset;
    logic [2:0]                    valid;
    logic [1:0]                    ends_here;
    logic [1:0][3:0]               segment;
    logic [2:0]                    error;
    logic [2:0]                    covers;
    logic                          deliver;
    logic                          credit_new;
    logic                          credit_ok;
    logic                          go;
    logic                          issue;
    logic [1:0]                    pops;
    logic                          all_end;
    logic [3:0]                    last_segment;
    logic [LAP_BITS-1:0]           position_next;
    logic                          at_start_next;

    assign word = read_position[POSITION_BITS-1:4];
    assign offset = read_position[3:0];

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            valid[i] = prefetch_count > 3'(i);
            error[i] = prefetch[i][ERROR_AT];
        end
        error[0] = error[0] || drop_current;
        for (int i = 0; i < 2; i++) begin
            ends_here[i] = valid[i] && prefetch[i][POSITION_BITS-1:4] == word;
            segment[i] = prefetch[i][3:0];
        end
    end

    assign covers[0] = valid[0];
    assign covers[1] = valid[1] && ends_here[0] && segment[0] != 4'd15;
    assign covers[2] = valid[2] && ends_here[1] && segment[1] != 4'd15;
    assign deliver = |(covers & ~error);

    // A word is read only against a credit, and never in a fab reset
    assign credit_new = late_cycle && xfer_fab_credit;
    assign credit_ok = (credits != '0 || credit_new) && !fab_reset_core;
    assign go = late_cycle && valid[0] && (!deliver || credit_ok);
    assign issue = go && deliver;

    // Advance past the covered segments. A word whose later segments are
    // not committed yet is read again, from the first of them.
    assign pops = 2'(ends_here[0]) + 2'(ends_here[1]);
    assign all_end = ends_here[0] && (!valid[1] || (ends_here[1] && !valid[2]));
    assign last_segment = ends_here[1] ? segment[1] : segment[0];
    assign position_next = all_end ? {read_position[LAP_BITS-1:4], last_segment} + LAP_BITS'(1) : {read_position[LAP_BITS-1:4] + (WORD_BITS+1)'(1), 4'd0};
    assign at_start_next = all_end || (ends_here[1] ? segment[1] == 4'd15 : ends_here[0] && segment[0] == 4'd15);

    // -----------------------------------------------------------------------
    // Prefetch queue
    // -----------------------------------------------------------------------

    logic [1:0]                               shift;
    logic [2:0]                               kept;
    logic [PREFETCH-1:0][DESCRIPTOR_BITS-1:0] prefetch_next;

    assign shift = go ? pops : 2'd0;
    assign kept = prefetch_count - 3'(shift);
    assign prefetch_room = 3'(PREFETCH) - prefetch_count;

    always_comb begin
        for (int i = 0; i < PREFETCH; i++) begin
            prefetch_next[i] = prefetch[i];
            if (shift == 2'd1 && i + 1 < PREFETCH) begin
                prefetch_next[i] = prefetch[i + 1];
            end
            if (shift == 2'd2 && i + 2 < PREFETCH) begin
                prefetch_next[i] = prefetch[i + 2];
            end
            if (desc_push_count != 2'd0 && 3'(i) == kept) begin
                prefetch_next[i] = desc_push_data[0 +: DESCRIPTOR_BITS];
            end
            if (desc_push_count == 2'd2 && 3'(i) == kept + 3'd1) begin
                prefetch_next[i] = desc_push_data[DESCRIPTOR_BITS +: DESCRIPTOR_BITS];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Position, credits and queue registers
    // -----------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            late_cycle <= 1'b0;
            read_position <= '0;
            at_start <= 1'b1;
            drop_current <= 1'b0;
            prefetch_count <= '0;
            credits <= '0;
        end else begin
            late_cycle <= core_phase;
            if (go) begin
                read_position <= position_next;
                at_start <= at_start_next;
            end
            // A fab reset drops the rest of the packet in transfer
            drop_current <= (drop_current && !(go && ends_here[0])) || (fab_reset_core && !(go ? at_start_next : at_start));
            prefetch_count <= kept + 3'(desc_push_count);
            if (fab_reset_core) begin
                credits <= '0;
            end else begin
                credits <= credits + CREDIT_BITS'(credit_new) - CREDIT_BITS'(issue);
            end
        end
    end

    always_ff @(posedge clk_core) begin
        prefetch <= prefetch_next;
    end

    assign read_position_word = read_position[LAP_BITS-1:4];

    // -----------------------------------------------------------------------
    // Read issue and mark snapshot
    // -----------------------------------------------------------------------

    // The decision is copied at the read, because the next decision replaces
    // it before the word leaves the SRAM.
    logic [3:0]                    pick_offset;
    logic                          pick_at_start;
    logic [2:0]                    pick_valid;
    logic [1:0]                    pick_ends_here;
    logic [1:0][3:0]               pick_segment;
    logic [2:0]                    pick_error;
    logic [1:0][2:0]               pick_empty;
    logic [2:0][7:0]               pick_channel;

    logic [3:0]                    mark_offset;
    logic                          mark_at_start;
    logic [2:0]                    mark_valid;
    logic [1:0]                    mark_ends_here;
    logic [1:0][3:0]               mark_segment;
    logic [2:0]                    mark_error;
    logic [1:0][2:0]               mark_empty;
    logic [2:0][7:0]               mark_channel;

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            buffer_read_enable <= '0;
            read_pending <= 1'b0;
            read_capture <= 1'b0;
        end else begin
            buffer_read_enable <= {8{issue}};
            read_pending <= buffer_read_enable[0];
            read_capture <= read_pending;
        end
    end

    always_ff @(posedge clk_core) begin
        if (issue) begin
            buffer_read_word <= word;
            pick_offset <= offset;
            pick_at_start <= at_start;
            pick_valid <= valid;
            pick_ends_here <= ends_here;
            pick_segment <= segment;
            pick_error <= error;
            for (int i = 0; i < 2; i++) begin
                pick_empty[i] <= prefetch[i][EMPTY_AT +: 3];
            end
            for (int i = 0; i < 3; i++) begin
                pick_channel[i] <= prefetch[i][CHANNEL_AT +: 8];
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (buffer_read_enable[0]) begin
            mark_offset <= pick_offset;
            mark_at_start <= pick_at_start;
            mark_valid <= pick_valid;
            mark_ends_here <= pick_ends_here;
            mark_segment <= pick_segment;
            mark_error <= pick_error;
            mark_empty <= pick_empty;
            mark_channel <= pick_channel;
        end
    end

    // -----------------------------------------------------------------------
    // Segment marks
    // -----------------------------------------------------------------------

    logic [15:0]                   mark_valid_out;
    logic [15:0]                   mark_sop;
    logic [15:0]                   mark_eop;
    logic [15:0][2:0]              mark_empty_out;
    logic [15:0][7:0]              mark_channel_out;

    always_comb begin
        for (int s = 0; s < 16; s++) begin
            logic                          after_first;
            logic                          after_second;
            logic                          covered;
            logic                          errored;
            logic                          last;
            logic                          first;

            after_first = mark_ends_here[0] && 4'(s) > mark_segment[0];
            after_second = mark_ends_here[1] && 4'(s) > mark_segment[1];
            if (after_second) begin
                covered = mark_valid[2];
                errored = mark_error[2];
                last = 1'b0;
                mark_channel_out[s] = mark_channel[2];
            end else if (after_first) begin
                covered = mark_valid[1];
                errored = mark_error[1];
                last = mark_ends_here[1] && 4'(s) == mark_segment[1];
                mark_channel_out[s] = mark_channel[1];
            end else begin
                covered = mark_valid[0];
                errored = mark_error[0];
                last = mark_ends_here[0] && 4'(s) == mark_segment[0];
                mark_channel_out[s] = mark_channel[0];
            end
            covered = covered && 4'(s) >= mark_offset;
            if (4'(s) == mark_offset) begin
                first = mark_at_start;
            end else begin
                first = (mark_ends_here[0] && 5'(s) == 5'(mark_segment[0]) + 5'd1) || (mark_ends_here[1] && 5'(s) == 5'(mark_segment[1]) + 5'd1);
            end
            mark_valid_out[s] = covered && !errored;
            mark_sop[s] = mark_valid_out[s] && first;
            mark_eop[s] = mark_valid_out[s] && last;
            mark_empty_out[s] = mark_eop[s] ? (after_first ? mark_empty[1] : mark_empty[0]) : 3'd0;
        end
    end

    // -----------------------------------------------------------------------
    // Transfer to the gearbox
    // -----------------------------------------------------------------------

    // The launch and capture registers load on the clk_core edge in the
    // middle of the clk_fab period, which leaves each crossing a whole
    // clk_core cycle of hold margin.
    logic                          xfer_load;

    assign xfer_load = core_phase && read_capture;

    always_ff @(posedge clk_core) begin
        if (xfer_load) begin
            xfer_core_data <= buffer_read_data;
            xfer_core_valid <= mark_valid_out;
            xfer_core_sop <= mark_sop;
            xfer_core_eop <= mark_eop;
            xfer_core_empty <= mark_empty_out;
            xfer_core_chan <= mark_channel_out;
        end
        if (core_phase) begin
            xfer_fab_credit <= credit_fab;
        end
    end

    always_ff @(posedge clk_core) begin
        if (core_reset || fab_reset_core) begin
            word_valid_core <= 1'b0;
            reader_up_core <= 1'b0;
        end else if (core_phase) begin
            word_valid_core <= read_capture;
            reader_up_core <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // The checks rest while the core reset is high, or still unknown at
    // power-up in a four-state simulation.

    // Crossing loads only while clk_fab is high
    assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0) !xfer_load || clk_fab);

    assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0) !core_phase || clk_fab);

    // Prefetch queue bound
    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) kept + 3'(desc_push_count) <= 3'(PREFETCH));

endmodule

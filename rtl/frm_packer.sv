// ---------------------------------------------------------------------------
// frm_packer.sv    Packet buffer write control
// ---------------------------------------------------------------------------

module frm_packer #(
    parameter int WORD_BITS = 8
) (
    input  logic                         clk_core,
    input  logic                         core_reset,
    input  logic                         core_phase,

    // Compacted stream
    input  logic [3:0]                   cmp_count,
    input  logic [511:0]                 cmp_data,
    input  logic                         cmp_end,
    input  logic [3:0]                   cmp_end_count,
    input  logic [3:0]                   cmp_end_bytes,
    input  logic                         cmp_end_error,
    input  logic                         cmp_end_runt,
    input  logic [15:0]                  cmp_end_length,
    input  logic [4:0]                   cmp_end_stamp,
    input  logic                         cmp_start,
    input  logic [7:0]                   cmp_start_channel,

    // Reader
    input  logic [7:0]                   buffer_read_enable,
    input  logic [WORD_BITS-1:0]         buffer_read_word,
    output logic [1023:0]                buffer_read_data,
    input  logic [WORD_BITS:0]           read_position_word,
    input  logic [2:0]                   prefetch_room,
    output logic [1:0]                   desc_push_count,
    output logic [2*(WORD_BITS+16)-1:0]  desc_push_data,

    // Statistics
    output logic                         done_valid,
    output logic [7:0]                   done_channel,
    output logic                         done_good,
    output logic [15:0]                  done_length,
    output logic                         done_overflow,
    output logic                         latency_valid,
    output logic [4:0]                   latency_cycles
);

    localparam int SLICES          = 8;
    localparam int POSITION_BITS   = WORD_BITS + 4;
    localparam int TAG_BITS        = 3;
    localparam int TAGS            = 1 << TAG_BITS;
    localparam int DESCRIPTOR_BITS = WORD_BITS + 16;
    localparam int TAIL            = 8;
    localparam int TAIL_BITS       = 4;
    localparam int PAIR_BITS       = 8;
    localparam int LATENCY_LIMIT   = 10;

    // Positions carry one bit above the SRAM address, so that a full buffer
    // and an empty one differ.
    localparam int LAP_BITS = POSITION_BITS + 1;

    // -----------------------------------------------------------------------
    // Packet state
    // -----------------------------------------------------------------------

    logic                          storing;
    logic                          discarding;
    logic                          awaiting_first;
    logic [LAP_BITS-1:0]           write_position;
    logic [LAP_BITS-1:0]           start_position;
    logic [TAG_BITS-1:0]           open_tag;
    logic [7:0]                    open_channel;

    // -----------------------------------------------------------------------
    // Room in the buffer
    // -----------------------------------------------------------------------

    // The writer may start a new word while it is not the word that the
    // reader has yet to free, one lap behind the reader. A position inside
    // a word has that word already, one at segment 0 needs it. Both flags
    // are registered, found for every position the next cycle can start at.
    logic                          full_now;
    logic                          full_start;
    logic [WORD_BITS:0]            limit_word;
    logic [WORD_BITS:0]            limit_before;
    logic [3:0]                    room_now;
    logic [3:0]                    room_start;

    assign limit_word = {~read_position_word[WORD_BITS], read_position_word[WORD_BITS-1:0]};
    assign limit_before = limit_word - (WORD_BITS+1)'(1);
    assign room_now = 4'd0 - write_position[3:0];
    assign room_start = 4'd0 - start_position[3:0];

    function automatic logic word_taken(input logic [LAP_BITS-1:0] position, input logic [WORD_BITS:0] limit, input logic [WORD_BITS:0] previous);
        return position[3:0] != 4'd0 ? position[LAP_BITS-1:4] == previous : position[LAP_BITS-1:4] == limit;
    endfunction

    // -----------------------------------------------------------------------
    // Group decisions
    // -----------------------------------------------------------------------

    logic [3:0]                    end_lanes;
    logic [3:0]                    new_lanes;
    logic                          end_fits;
    logic                          all_fit;
    logic                          new_fit;
    logic                          new_fit_start;
    logic                          end_stored;
    logic                          end_dropped;
    logic                          runt_end;
    logic                          commit_end;
    logic                          overflow_end;
    logic                          continuing;
    logic                          overflow_mid;
    logic                          rewind;
    logic                          new_fits;
    logic                          new_stored;
    logic                          new_dropped;

    assign end_lanes = cmp_end ? cmp_end_count : 4'd0;
    assign new_lanes = cmp_count - end_lanes;

    // Lanes that fit from the write position or from the packet start
    assign end_fits = !full_now || end_lanes <= room_now;
    assign all_fit = !full_now || cmp_count <= room_now;
    assign new_fit = !full_now || new_lanes <= room_now;
    assign new_fit_start = !full_start || new_lanes <= room_start;

    assign end_stored = cmp_end && storing;
    assign end_dropped = cmp_end && discarding;
    assign runt_end = end_stored && cmp_end_runt;
    assign commit_end = end_stored && !cmp_end_runt && end_fits;
    assign overflow_end = end_stored && !cmp_end_runt && !end_fits;
    assign continuing = storing && !cmp_end;
    assign overflow_mid = continuing && !all_fit;
    assign rewind = runt_end || overflow_end || overflow_mid;

    always_comb begin
        if (runt_end) begin
            new_fits = new_fit_start;
        end else if (commit_end) begin
            new_fits = all_fit;
        end else begin
            new_fits = new_fit;
        end
    end

    assign new_stored = cmp_start && !overflow_end && new_fits;
    assign new_dropped = cmp_start && !new_stored;

    // Positions after each outcome, summed ahead of the decisions
    logic [LAP_BITS-1:0]           write_plus_count;
    logic [LAP_BITS-1:0]           write_plus_end;
    logic [LAP_BITS-1:0]           write_plus_new;
    logic [POSITION_BITS-1:0]      write_minus_end;
    logic [LAP_BITS-1:0]           start_plus_new;
    logic [POSITION_BITS-1:0]      start_minus_end;

    assign write_plus_count = write_position + LAP_BITS'(cmp_count);
    assign write_plus_end = write_position + LAP_BITS'(end_lanes);
    assign write_plus_new = write_position + LAP_BITS'(new_lanes);
    assign write_minus_end = write_position[POSITION_BITS-1:0] - POSITION_BITS'(end_lanes);
    assign start_plus_new = start_position + LAP_BITS'(new_lanes);
    assign start_minus_end = start_position[POSITION_BITS-1:0] - POSITION_BITS'(end_lanes);

    logic                          taken_write;
    logic                          taken_write_count;
    logic                          taken_write_end;
    logic                          taken_write_new;
    logic                          taken_start;
    logic                          taken_start_new;

    assign taken_write = word_taken(write_position, limit_word, limit_before);
    assign taken_write_count = word_taken(write_plus_count, limit_word, limit_before);
    assign taken_write_end = word_taken(write_plus_end, limit_word, limit_before);
    assign taken_write_new = word_taken(write_plus_new, limit_word, limit_before);
    assign taken_start = word_taken(start_position, limit_word, limit_before);
    assign taken_start_new = word_taken(start_plus_new, limit_word, limit_before);

    // Placement of the group
    logic                          place_rebase;
    logic [POSITION_BITS-1:0]      place_base;
    logic [3:0]                    lane_low;
    logic [3:0]                    lane_high;
    logic [LAP_BITS-1:0]           position_after;
    logic [LAP_BITS-1:0]           start_after;
    logic                          full_after;
    logic                          full_start_after;

    always_comb begin
        if (runt_end) begin
            place_rebase = 1'b1;
            place_base = start_minus_end;
            lane_low = end_lanes;
            lane_high = new_stored ? cmp_count : end_lanes;
            position_after = new_stored ? start_plus_new : start_position;
            start_after = start_position;
            full_after = new_stored ? taken_start_new : taken_start;
            full_start_after = taken_start;
        end else if (overflow_end || overflow_mid) begin
            place_rebase = 1'b1;
            place_base = start_position[POSITION_BITS-1:0];
            lane_low = 4'd0;
            lane_high = 4'd0;
            position_after = start_position;
            start_after = start_position;
            full_after = taken_start;
            full_start_after = taken_start;
        end else if (commit_end) begin
            place_rebase = 1'b0;
            place_base = write_position[POSITION_BITS-1:0];
            lane_low = 4'd0;
            lane_high = new_stored ? cmp_count : end_lanes;
            position_after = new_stored ? write_plus_count : write_plus_end;
            start_after = write_plus_end;
            full_after = new_stored ? taken_write_count : taken_write_end;
            full_start_after = new_stored ? taken_write_end : taken_start;
        end else if (continuing) begin
            place_rebase = 1'b0;
            place_base = write_position[POSITION_BITS-1:0];
            lane_low = 4'd0;
            lane_high = cmp_count;
            position_after = write_plus_count;
            start_after = start_position;
            full_after = taken_write_count;
            full_start_after = taken_start;
        end else begin
            place_rebase = 1'b1;
            place_base = write_minus_end;
            lane_low = end_lanes;
            lane_high = new_stored ? cmp_count : end_lanes;
            position_after = new_stored ? write_plus_new : write_position;
            start_after = write_position;
            full_after = new_stored ? taken_write_new : taken_write;
            full_start_after = new_stored ? taken_write : taken_start;
        end
    end

    // First block of the open packet, in the lane after the ending packet,
    // whose predecessor is copied
    logic                          first_here;

    assign first_here = new_stored ? cmp_count != end_lanes : continuing && !overflow_mid && awaiting_first && cmp_count != 4'd0;

    // Descriptor of a committed packet
    logic [POSITION_BITS-1:0]      end_position;
    logic [DESCRIPTOR_BITS-1:0]    descriptor;

    assign end_position = write_position[POSITION_BITS-1:0] + POSITION_BITS'(end_lanes) - POSITION_BITS'(1);
    assign descriptor = {cmp_end_error, open_channel, 3'(4'd8 - cmp_end_bytes), end_position};

    // -----------------------------------------------------------------------
    // Packet state and broadcast registers
    // -----------------------------------------------------------------------

    logic [511:0]                  broadcast_data;
    logic                          broadcast_rebase;
    logic [POSITION_BITS-1:0]      broadcast_place_base;
    logic [3:0]                    broadcast_lane_low;
    logic [3:0]                    broadcast_lane_high;
    logic [3:0]                    broadcast_tag_split;
    logic [TAG_BITS-1:0]           broadcast_tag_before;
    logic                          broadcast_rewind;
    logic                          broadcast_restore;
    logic                          broadcast_first_here;
    logic                          broadcast_commit;
    logic [DESCRIPTOR_BITS-1:0]    broadcast_descriptor;
    logic [4:0]                    broadcast_stamp;

    logic [TAG_BITS-1:0]           tag_after;

    assign tag_after = commit_end ? open_tag + TAG_BITS'(1) : open_tag;

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            storing <= 1'b0;
            discarding <= 1'b0;
            awaiting_first <= 1'b0;
            write_position <= '0;
            start_position <= '0;
            full_now <= 1'b0;
            full_start <= 1'b0;
            open_tag <= '0;
            broadcast_rebase <= 1'b0;
            broadcast_lane_low <= '0;
            broadcast_lane_high <= '0;
            broadcast_rewind <= 1'b0;
            broadcast_restore <= 1'b0;
            broadcast_first_here <= 1'b0;
            broadcast_commit <= 1'b0;
            done_valid <= 1'b0;
        end else begin
            storing <= (continuing && !overflow_mid) || new_stored;
            discarding <= (discarding && !cmp_end) || overflow_mid || new_dropped;
            awaiting_first <= new_stored ? cmp_count == end_lanes : awaiting_first && continuing && !overflow_mid && cmp_count == 4'd0;
            write_position <= position_after;
            start_position <= new_stored ? start_after : start_position;
            full_now <= full_after;
            full_start <= full_start_after;
            open_tag <= tag_after;
            broadcast_rebase <= place_rebase;
            broadcast_lane_low <= lane_low;
            broadcast_lane_high <= lane_high;
            broadcast_rewind <= rewind;
            broadcast_restore <= rewind && !awaiting_first;
            broadcast_first_here <= first_here;
            broadcast_commit <= commit_end;
            done_valid <= end_stored || end_dropped;
        end
    end

    always_ff @(posedge clk_core) begin
        open_channel <= cmp_start ? cmp_start_channel : open_channel;
        broadcast_data <= cmp_data;
        broadcast_place_base <= place_base;
        broadcast_tag_split <= end_lanes;
        broadcast_tag_before <= open_tag;
        broadcast_descriptor <= descriptor;
        broadcast_stamp <= cmp_end_stamp;
        done_channel <= open_channel;
        done_good <= commit_end && !cmp_end_error;
        done_length <= cmp_end_length;
        done_overflow <= overflow_end || end_dropped;
    end

    // -----------------------------------------------------------------------
    // Slices
    // -----------------------------------------------------------------------

    logic [63:0]                   copy;
    logic [SLICES-1:0]             copy_ready;
    logic [SLICES-1:0][63:0]       copy_data;
    logic [SLICES-1:0][TAGS-1:0]   slice_busy;

    // The slices place a group in the cycle after the decision, when the
    // packet state registers already hold the state after that group.
    for (genvar k = 0; k < SLICES; k++) begin : g_slice
        frm_packer_slice #(
            .INDEX     (k),
            .WORD_BITS (WORD_BITS),
            .TAG_BITS  (TAG_BITS)
        ) u_slice (
            .clk_core               (clk_core),
            .core_reset             (core_reset),
            .broadcast_data         (broadcast_data),
            .broadcast_rebase       (broadcast_rebase),
            .broadcast_place_base   (broadcast_place_base),
            .next_position          (write_position[POSITION_BITS-1:0]),
            .broadcast_lane_low     (broadcast_lane_low),
            .broadcast_lane_high    (broadcast_lane_high),
            .broadcast_tag_split    (broadcast_tag_split),
            .broadcast_tag_before   (broadcast_tag_before),
            .broadcast_rewind       (broadcast_rewind),
            .broadcast_restore      (broadcast_restore),
            .broadcast_commit       (broadcast_commit),
            .broadcast_first_here   (broadcast_first_here),
            .packet_open            (storing),
            .open_tag               (open_tag),
            .restore_position       (start_position[POSITION_BITS-1:0]),
            .copy                   (copy),
            .read_enable            (buffer_read_enable[k]),
            .read_word              (buffer_read_word),
            .read_data              (buffer_read_data[128*k +: 128]),
            .busy_tags              (slice_busy[k]),
            .copy_ready             (copy_ready[k]),
            .copy_data              (copy_data[k])
        );
    end

    // SOP copy
    logic [63:0]                   copy_next;

    always_comb begin
        copy_next = '0;
        for (int k = 0; k < SLICES; k++) begin
            copy_next = copy_next | (copy_ready[k] ? copy_data[k] : 64'd0);
        end
    end

    always_ff @(posedge clk_core) begin
        if (|copy_ready) begin
            copy <= copy_next;
        end
    end

    // -----------------------------------------------------------------------
    // Descriptor tail queue
    // -----------------------------------------------------------------------

    logic [TAIL-1:0][DESCRIPTOR_BITS-1:0] tail_descriptor;
    logic [TAIL-1:0][4:0]                 tail_stamp;
    logic [TAIL_BITS-1:0]                 tail_count;
    logic [TAIL_BITS-1:0]                 tail_committed;
    logic [TAG_BITS-1:0]                  commit_tag;

    // Cleared by the core reset alone, as is the counter that stamps the
    // EOP word in the input register, so both hold the same value.
    logic [4:0]                    cycle_count;

    // Commit of every leading packet whose rows have all been written.
    // Committed packets take tags in order, so uncommitted entry i of the
    // queue belongs to tag commit_tag + i.
    logic [TAGS-1:0]               busy;
    logic [TAIL_BITS-1:0]          uncommitted;
    logic [TAIL_BITS-1:0]          commit_run;
    logic                          commit_stop;

    always_comb begin
        busy = '0;
        for (int k = 0; k < SLICES; k++) begin
            busy = busy | slice_busy[k];
        end
        uncommitted = tail_count - tail_committed;
        commit_run = '0;
        commit_stop = 1'b0;
        for (int i = 0; i < TAIL; i++) begin
            if (TAIL_BITS'(i) >= uncommitted || busy[TAG_BITS'(commit_tag + TAG_BITS'(i))]) begin
                commit_stop = 1'b1;
            end
            if (!commit_stop) begin
                commit_run = commit_run + TAIL_BITS'(1);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Descriptor SRAM and prefetch feed
    // -----------------------------------------------------------------------

    logic                          descriptor_ce;
    logic                          descriptor_we;
    logic [PAIR_BITS-1:0]          descriptor_addr;
    logic [63:0]                   descriptor_wdata;
    logic [63:0]                   descriptor_rdata;
    logic [PAIR_BITS-1:0]          pair_write_pointer;
    logic [PAIR_BITS-1:0]          pair_read_pointer;
    logic [PAIR_BITS:0]            pairs_stored;
    logic                          fetch_data;

    logic                          direct;
    logic [1:0]                    direct_count;
    logic                          fetch;
    logic                          write_pair;
    logic [1:0]                    removed;

    // Descriptors go straight to the reader while the SRAM holds none, and
    // only whole pairs are written to it. A nearly full queue also spills to
    // the SRAM, as it does while the reader waits for the clk_fab phase after
    // a core reset.
    always_comb begin
        direct = core_phase && pairs_stored == '0 && !fetch_data;
        direct_count = 2'd0;
        if (direct) begin
            if (tail_committed >= TAIL_BITS'(2) && prefetch_room >= 3'd2) begin
                direct_count = 2'd2;
            end else if (tail_committed != '0 && prefetch_room != 3'd0) begin
                direct_count = 2'd1;
            end
        end
        fetch = core_phase && pairs_stored != '0 && prefetch_room >= (fetch_data ? 3'd4 : 3'd2);
        write_pair = !fetch && tail_committed >= TAIL_BITS'(2) && (pairs_stored != '0 || fetch_data || prefetch_room == 3'd0 || tail_count >= TAIL_BITS'(TAIL - 2));
        removed = write_pair ? 2'd2 : direct_count;
    end

    assign desc_push_count = fetch_data ? 2'd2 : direct_count;
    assign desc_push_data = fetch_data ? {descriptor_rdata[32 +: DESCRIPTOR_BITS], descriptor_rdata[0 +: DESCRIPTOR_BITS]} : {tail_descriptor[1], tail_descriptor[0]};

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            descriptor_ce <= 1'b0;
            descriptor_we <= 1'b0;
            fetch_data <= 1'b0;
            pair_write_pointer <= '0;
            pair_read_pointer <= '0;
            pairs_stored <= '0;
        end else begin
            descriptor_ce <= fetch || write_pair;
            descriptor_we <= write_pair;
            fetch_data <= descriptor_ce && !descriptor_we;
            pair_write_pointer <= pair_write_pointer + PAIR_BITS'(write_pair);
            pair_read_pointer <= pair_read_pointer + PAIR_BITS'(fetch);
            pairs_stored <= pairs_stored + (PAIR_BITS+1)'(write_pair) - (PAIR_BITS+1)'(fetch);
        end
    end

    always_ff @(posedge clk_core) begin
        descriptor_addr <= fetch ? pair_read_pointer : pair_write_pointer;
        if (write_pair) begin
            descriptor_wdata <= {(32-DESCRIPTOR_BITS)'(0), tail_descriptor[1], (32-DESCRIPTOR_BITS)'(0), tail_descriptor[0]};
        end
    end

    frm_sram_256x64 u_descriptors (
        .clk   (clk_core),
        .ce    (descriptor_ce),
        .we    (descriptor_we),
        .addr  (descriptor_addr),
        .wdata (descriptor_wdata),
        .rdata (descriptor_rdata)
    );

    // -----------------------------------------------------------------------
    // Tail queue update
    // -----------------------------------------------------------------------

    logic [TAIL-1:0][DESCRIPTOR_BITS-1:0] tail_descriptor_next;
    logic [TAIL-1:0][4:0]                 tail_stamp_next;
    logic [TAIL_BITS-1:0]                 tail_kept;

    // The new entry's place is found for each count removed, so that the
    // removal only steers the last multiplexer.
    always_comb begin
        tail_kept = tail_count - TAIL_BITS'(removed);
        for (int i = 0; i < TAIL; i++) begin
            logic [2:0][DESCRIPTOR_BITS-1:0] shifted_descriptor;
            logic [2:0][4:0]                 shifted_stamp;

            for (int r = 0; r < 3; r++) begin
                shifted_descriptor[r] = i + r < TAIL ? tail_descriptor[(i + r) % TAIL] : tail_descriptor[i];
                shifted_stamp[r] = i + r < TAIL ? tail_stamp[(i + r) % TAIL] : tail_stamp[i];
                if (broadcast_commit && TAIL_BITS'(i + r) == tail_count) begin
                    shifted_descriptor[r] = broadcast_descriptor;
                    shifted_stamp[r] = broadcast_stamp;
                end
            end
            tail_descriptor_next[i] = shifted_descriptor[removed];
            tail_stamp_next[i] = shifted_stamp[removed];
        end
    end

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            tail_count <= '0;
            tail_committed <= '0;
            commit_tag <= '0;
            cycle_count <= '0;
            latency_valid <= 1'b0;
        end else begin
            tail_count <= tail_kept + TAIL_BITS'(broadcast_commit);
            tail_committed <= tail_committed - TAIL_BITS'(removed) + commit_run;
            commit_tag <= commit_tag + TAG_BITS'(commit_run);
            cycle_count <= cycle_count + 5'd1;
            latency_valid <= commit_run != '0;
        end
    end

    always_ff @(posedge clk_core) begin
        tail_descriptor <= tail_descriptor_next;
        tail_stamp <= tail_stamp_next;
        latency_cycles <= cycle_count - tail_stamp[tail_committed[TAIL_BITS-2:0]] + 5'd1;
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    // The checks rest while the core reset is high, or still unknown at
    // power-up in a four-state simulation.

    // The interface allows 10 cycles from the EOP word in the input register
    // to the commit of its descriptor.
    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) !latency_valid || latency_cycles <= 5'(LATENCY_LIMIT));

    // Tail queue bounds
    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) tail_kept + TAIL_BITS'(broadcast_commit) <= TAIL_BITS'(TAIL));

    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) TAIL_BITS'(removed) <= tail_committed);

    // Tags of uncommitted packets stay apart from the open packet's tag
    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) uncommitted < TAIL_BITS'(TAGS));

    // Packets of 8 or more segments never fill the descriptor SRAM
    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) !write_pair || pairs_stored < (PAIR_BITS+1)'(1 << PAIR_BITS));

endmodule

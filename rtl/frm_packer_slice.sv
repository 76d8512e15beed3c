// ---------------------------------------------------------------------------
// frm_packer_slice.sv    Write rows of one packet buffer SRAM
// ---------------------------------------------------------------------------

module frm_packer_slice #(
    parameter int INDEX     = 0,
    parameter int WORD_BITS = 8,
    parameter int TAG_BITS  = 3
) (
    input  logic                       clk_core,
    input  logic                       core_reset,

    // Group broadcast
    input  logic [511:0]               broadcast_data,
    input  logic                       broadcast_rebase,
    input  logic [WORD_BITS+3:0]       broadcast_place_base,
    input  logic [WORD_BITS+3:0]       next_position,
    input  logic [3:0]                 broadcast_lane_low,
    input  logic [3:0]                 broadcast_lane_high,
    input  logic [3:0]                 broadcast_tag_split,
    input  logic [TAG_BITS-1:0]        broadcast_tag_before,
    input  logic                       broadcast_rewind,
    input  logic                       broadcast_restore,
    input  logic                       broadcast_commit,
    input  logic                       broadcast_first_here,

    // Packet state after the group
    input  logic                       packet_open,
    input  logic [TAG_BITS-1:0]        open_tag,
    input  logic [WORD_BITS+3:0]       restore_position,
    input  logic [63:0]                copy,

    // Read port
    input  logic                       read_enable,
    input  logic [WORD_BITS-1:0]       read_word,
    output logic [127:0]               read_data,

    // Status
    output logic [(1<<TAG_BITS)-1:0]   busy_tags,
    output logic                       copy_ready,
    output logic [63:0]                copy_data
);

    localparam int POSITION_BITS = WORD_BITS + 4;

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    // Write offset copy
    logic [POSITION_BITS-1:0]      offset;

    // Row being filled. The open bits mark segments of the packet that is
    // still arriving, and shared marks the row that holds the previous
    // packet's last segment next to the open packet's first.
    logic [WORD_BITS-1:0]          fill_word;
    logic [1:0]                    fill_valid;
    logic [1:0]                    fill_written;
    logic [1:0]                    fill_open;
    logic [1:0][TAG_BITS-1:0]      fill_tag;
    logic [1:0][63:0]              fill_data;
    logic                          fill_shared;

    // SRAM inputs
    logic                          sram_ce;
    logic                          sram_we;
    logic [WORD_BITS-1:0]          sram_addr;
    logic [127:0]                  sram_wdata;

    // -----------------------------------------------------------------------
    // Placement of the group
    // -----------------------------------------------------------------------

    logic [POSITION_BITS-1:0]      base;
    logic [1:0][3:0]               lane;
    logic [1:0]                    arrive;
    logic [1:0]                    arrive_open;
    logic [1:0][63:0]              arrive_data;
    logic [1:0][TAG_BITS-1:0]      arrive_tag;
    logic [WORD_BITS-1:0]          arrive_word;

    assign base = broadcast_rebase ? broadcast_place_base : offset;

    always_comb begin
        for (int h = 0; h < 2; h++) begin
            lane[h] = 4'(2 * INDEX + h) - base[3:0];
            arrive[h] = lane[h] >= broadcast_lane_low && lane[h] < broadcast_lane_high;
            arrive_open[h] = lane[h] >= broadcast_tag_split && packet_open;
            arrive_data[h] = broadcast_data[64 * lane[h][2:0] +: 64];
            arrive_tag[h] = lane[h] < broadcast_tag_split ? broadcast_tag_before : open_tag;
        end
    end

    // A row starts with its first segment, which is never placed twice in
    // the same row, so the row word is needed only for a new row.
    assign arrive_word = base[POSITION_BITS-1:4] + WORD_BITS'(base[3:0] > 4'(2 * INDEX));

    // -----------------------------------------------------------------------
    // Row update
    // -----------------------------------------------------------------------

    logic                          restore_here;

    logic [WORD_BITS-1:0]          row_word;
    logic [1:0]                    row_valid;
    logic [1:0]                    row_written;
    logic [1:0]                    row_open;
    logic [1:0][TAG_BITS-1:0]      row_tag;
    logic [1:0][63:0]              row_data;
    logic                          row_dirty;
    logic                          new_row;
    logic                          vacate;

    logic [WORD_BITS-1:0]          next_word;
    logic [1:0]                    next_valid;
    logic [1:0]                    next_written;
    logic [1:0]                    next_open;
    logic [1:0][TAG_BITS-1:0]      next_tag;
    logic [1:0][63:0]              next_data;
    logic                          next_ready;
    logic                          copy_take;

    logic                          sram_ce_next;
    logic                          sram_we_next;
    logic [WORD_BITS-1:0]          sram_addr_next;
    logic [127:0]                  sram_wdata_next;

    assign restore_here = broadcast_restore && restore_position[0] && restore_position[3:1] == 3'(INDEX);
    assign copy_take = broadcast_first_here && arrive[1] && lane[1] == broadcast_tag_split;

    always_comb begin
        // Drop the rewound packet, close a committed one
        for (int h = 0; h < 2; h++) begin
            row_valid[h] = fill_valid[h] && !(broadcast_rewind && fill_open[h]);
        end
        row_word = fill_word;
        row_written = fill_written;
        row_open = (broadcast_rewind || broadcast_commit) ? 2'b00 : fill_open;
        row_tag = fill_tag;
        row_data = fill_data;

        // The row shared with the previous packet comes back from the SOP
        // copy once this slice has moved on to a later row.
        if (restore_here && !fill_shared) begin
            row_word = restore_position[POSITION_BITS-1:4];
            row_valid = 2'b01;
            row_written = 2'b01;
            row_data[0] = copy;
        end

        // Arriving segments
        row_dirty = |(row_valid & ~row_written);
        new_row = arrive[0] && |row_valid;
        vacate = new_row && row_dirty;

        next_word = arrive[0] ? arrive_word : row_word;
        next_valid = arrive[0] ? 2'b00 : row_valid;
        next_written = row_written;
        next_open = row_open;
        next_tag = row_tag;
        next_data = row_data;
        for (int h = 0; h < 2; h++) begin
            if (arrive[h]) begin
                next_valid[h] = 1'b1;
                next_written[h] = 1'b0;
                next_open[h] = arrive_open[h];
                next_tag[h] = arrive_tag[h];
                next_data[h] = arrive_data[h];
            end
        end

        // A partial row is written once no open packet has a segment in it
        next_ready = |(next_valid & ~next_written) && (&next_valid || !(|(next_valid & next_open)));

        // Port use. A row left unwritten by a new one is written at once,
        // which a read never stops, because reads take every second edge at
        // most and a slice starts a row every second cycle at most.
        sram_ce_next = 1'b0;
        sram_we_next = 1'b0;
        sram_addr_next = sram_addr;
        sram_wdata_next = vacate ? row_data : next_data;
        if (read_enable) begin
            sram_ce_next = 1'b1;
            sram_addr_next = read_word;
        end else if (vacate) begin
            sram_ce_next = 1'b1;
            sram_we_next = 1'b1;
            sram_addr_next = row_word;
        end else if (next_ready) begin
            sram_ce_next = 1'b1;
            sram_we_next = 1'b1;
            sram_addr_next = next_word;
            next_written = next_valid;
        end
    end

    // Tags with segments not yet in the SRAM
    always_comb begin
        busy_tags = '0;
        for (int h = 0; h < 2; h++) begin
            if (fill_valid[h] && !fill_written[h]) begin
                busy_tags[fill_tag[h]] = 1'b1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Register update
    // -----------------------------------------------------------------------

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            offset <= '0;
            fill_valid <= '0;
            fill_shared <= 1'b0;
            sram_ce <= 1'b0;
            sram_we <= 1'b0;
            copy_ready <= 1'b0;
        end else begin
            offset <= next_position;
            fill_valid <= next_valid;
            fill_shared <= copy_take || (fill_shared && !arrive[0]);
            sram_ce <= sram_ce_next;
            sram_we <= sram_we_next;
            copy_ready <= copy_take;
        end
    end

    always_ff @(posedge clk_core) begin
        fill_word <= next_word;
        fill_written <= next_written;
        fill_open <= next_open;
        fill_tag <= next_tag;
        fill_data <= next_data;
        sram_addr <= sram_addr_next;
        sram_wdata <= sram_wdata_next;
    end

    // The SOP copy is taken from the registered row a cycle later, which
    // is early enough because a restore needs it only after this slice has
    // started a later row.
    assign copy_data = fill_data[0];

    // -----------------------------------------------------------------------
    // SRAM
    // -----------------------------------------------------------------------

    frm_sram_256x128 u_buffer (
        .clk   (clk_core),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (read_data)
    );

    // No row is left unwritten at a read. The check rests while the core
    // reset is high or still unknown.
    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) !(vacate && read_enable));

endmodule

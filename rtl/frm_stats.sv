// ---------------------------------------------------------------------------
// frm_stats.sv    Packet, byte and error counters
// ---------------------------------------------------------------------------

module frm_stats #(
    parameter int STAT_CHANNELS = 16
) (
    input  logic        clk_core,
    input  logic        clk_fab,
    input  logic        core_reset,
    input  logic        core_phase,
    input  logic        test_mode,

    input  logic [3:0]  dec_crc_errors,
    input  logic [3:0]  dec_proto_errors,
    input  logic [2:0]  dec_runt_drops,

    input  logic        done_valid,
    input  logic [7:0]  done_channel,
    input  logic        done_good,
    input  logic [15:0] done_length,
    input  logic        done_overflow,
    input  logic        latency_valid,
    input  logic [4:0]  latency_cycles,

    input  logic        stat_request_fab,
    input  logic [9:0]  stat_address_fab,
    input  logic        stat_clear_fab,
    output logic [31:0] xfer_core_rdata,
    output logic        stat_done_core,
    output logic        core_up_core
);

    localparam int SETS     = STAT_CHANNELS + 1;
    localparam int SET_BITS = $clog2(SETS);

    // -----------------------------------------------------------------------
    // Requests from the AHB-Lite slave
    // -----------------------------------------------------------------------

    logic       xfer_fab_request;
    logic [9:0] xfer_fab_address;
    logic       xfer_fab_clear;

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            xfer_fab_request <= 1'b0;
            xfer_fab_clear   <= 1'b0;
        end else if (core_phase) begin
            xfer_fab_request <= stat_request_fab;
            xfer_fab_clear   <= stat_clear_fab;
        end
    end

    always_ff @(posedge clk_core) begin
        if (core_phase) begin
            xfer_fab_address <= stat_address_fab;
        end
    end

    xfer_fab_enable_in_phase :
        assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0)
                         !core_phase || clk_fab);

    // A captured request stays for two cycles; the second one is masked,
    // so each clk_fab pulse acts once.
    logic read_strobe;
    logic clear_core;

    assign read_strobe = xfer_fab_request & ~core_phase;

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            clear_core <= 1'b0;
        end else begin
            clear_core <= xfer_fab_clear & ~core_phase;
        end
    end

    // -----------------------------------------------------------------------
    // Event register
    // -----------------------------------------------------------------------

    logic [SETS-1:0] event_hit;
    logic            event_good;
    logic [15:0]     event_length;
    logic [3:0]      crc_increment;
    logic [3:0]      protocol_increment;
    logic [2:0]      runt_increment;
    logic            overflow_increment;
    logic            latency_update;
    logic [4:0]      latency_value;

    // Channels from STAT_CHANNELS to 255 share the last set
    logic [SET_BITS-1:0] done_set;

    assign done_set = (done_channel >= 8'(STAT_CHANNELS)) ? SET_BITS'(STAT_CHANNELS)
                                                          : SET_BITS'(done_channel);

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            event_hit          <= '0;
            crc_increment      <= '0;
            protocol_increment <= '0;
            runt_increment     <= '0;
            overflow_increment <= 1'b0;
            latency_update     <= 1'b0;
        end else begin
            for (int s = 0; s < SETS; s++) begin
                event_hit[s] <= done_valid & (done_set == SET_BITS'(s));
            end
            crc_increment      <= dec_crc_errors;
            protocol_increment <= dec_proto_errors;
            runt_increment     <= dec_runt_drops;
            overflow_increment <= done_valid & done_overflow;
            latency_update     <= latency_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        event_good    <= done_good;
        event_length  <= done_length;
        latency_value <= latency_cycles;
    end

    // -----------------------------------------------------------------------
    // Channel counter sets
    // -----------------------------------------------------------------------

    wire [31:0] packet_count [SETS];
    wire [47:0] byte_count   [SETS];
    wire [31:0] error_count  [SETS];

    // A clear in the cycle of an update leaves the update's increment
    for (genvar s = 0; s < SETS; s++) begin : channel_set
        logic set_enable;
        logic set_clock;

        assign set_enable = core_reset | clear_core | event_hit[s];

        frm_clock_gate u_gate (
            .clk         (clk_core),
            .enable      (set_enable),
            .test_enable (test_mode),
            .gated_clk   (set_clock)
        );

        logic [31:0] packets;
        logic [47:0] bytes;
        logic [31:0] errors;
        logic [31:0] packet_base;
        logic [47:0] byte_base;
        logic [31:0] error_base;
        logic        good_hit;
        logic        bad_hit;

        assign packet_base = clear_core ? '0 : packets;
        assign byte_base   = clear_core ? '0 : bytes;
        assign error_base  = clear_core ? '0 : errors;
        assign good_hit    = event_hit[s] & event_good;
        assign bad_hit     = event_hit[s] & ~event_good;

        always_ff @(posedge set_clock) begin
            if (core_reset) begin
                packets <= '0;
                bytes   <= '0;
                errors  <= '0;
            end else begin
                packets <= packet_base + 32'(good_hit);
                bytes   <= byte_base + (good_hit ? 48'(event_length) : 48'd0);
                errors  <= error_base + 32'(bad_hit);
            end
        end

        assign packet_count[s] = packets;
        assign byte_count[s]   = bytes;
        assign error_count[s]  = errors;
    end

    // -----------------------------------------------------------------------
    // Block-wide counters
    // -----------------------------------------------------------------------

    logic [31:0] crc_error_count;
    logic [31:0] protocol_error_count;
    logic [31:0] runt_drop_count;
    logic [31:0] overflow_drop_count;
    logic [4:0]  latency_max;

    logic block_event;
    logic block_enable;
    logic block_clock;

    assign block_event  = (|crc_increment) | (|protocol_increment) | (|runt_increment)
                        | overflow_increment | latency_update;
    assign block_enable = core_reset | clear_core | block_event;

    frm_clock_gate u_block_gate (
        .clk         (clk_core),
        .enable      (block_enable),
        .test_enable (test_mode),
        .gated_clk   (block_clock)
    );

    logic [4:0] latency_base;
    logic [4:0] latency_next;

    assign latency_base = clear_core ? 5'd0 : latency_max;
    assign latency_next = (latency_update && latency_value > latency_base) ? latency_value
                                                                           : latency_base;

    always_ff @(posedge block_clock) begin
        if (core_reset) begin
            crc_error_count      <= '0;
            protocol_error_count <= '0;
            runt_drop_count      <= '0;
            overflow_drop_count  <= '0;
            latency_max          <= '0;
        end else begin
            crc_error_count      <= (clear_core ? 32'd0 : crc_error_count) + 32'(crc_increment);
            protocol_error_count <= (clear_core ? 32'd0 : protocol_error_count) + 32'(protocol_increment);
            runt_drop_count      <= (clear_core ? 32'd0 : runt_drop_count) + 32'(runt_increment);
            overflow_drop_count  <= (clear_core ? 32'd0 : overflow_drop_count) + 32'(overflow_increment);
            latency_max          <= latency_next;
        end
    end

    // -----------------------------------------------------------------------
    // Read path
    // -----------------------------------------------------------------------

    // Word addresses 0x004 to 0x008 are the block-wide counters, and
    // 0x040 + 4*c the set of channel c. The slave requests no other address.
    logic                read_block;
    logic [SET_BITS-1:0] read_set;

    assign read_block = (xfer_fab_address[9:6] == 4'd0);
    assign read_set   = SET_BITS'(xfer_fab_address[9:2] - 8'd16);

    // Sample cycle, one set and one block-wide counter
    logic        sample_valid;
    logic        sample_block;
    logic [1:0]  sample_word;
    logic [31:0] sample_packets;
    logic [47:0] sample_bytes;
    logic [31:0] sample_errors;
    logic [31:0] sample_block_value;

    logic [31:0] set_packets;
    logic [47:0] set_bytes;
    logic [31:0] set_errors;
    logic [31:0] block_value;

    always_comb begin
        set_packets = '0;
        set_bytes   = '0;
        set_errors  = '0;
        for (int s = 0; s < SETS; s++) begin
            if (read_set == SET_BITS'(s)) begin
                set_packets = packet_count[s];
                set_bytes   = byte_count[s];
                set_errors  = error_count[s];
            end
        end
    end

    always_comb begin
        case (xfer_fab_address[3:0])
            4'd4:    block_value = crc_error_count;
            4'd5:    block_value = protocol_error_count;
            4'd6:    block_value = runt_drop_count;
            4'd7:    block_value = overflow_drop_count;
            default: block_value = 32'(latency_max);
        endcase
    end

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= read_strobe;
        end
    end

    always_ff @(posedge clk_core) begin
        if (read_strobe) begin
            sample_block       <= read_block;
            sample_word        <= xfer_fab_address[1:0];
            sample_packets     <= set_packets;
            sample_bytes       <= set_bytes;
            sample_errors      <= set_errors;
            sample_block_value <= block_value;
        end
    end

    // Word select and the high-word holding register
    logic        select_valid;
    logic [31:0] select_value;
    logic [15:0] bytes_high_hold;

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            select_valid    <= 1'b0;
            bytes_high_hold <= '0;
        end else begin
            select_valid <= sample_valid;
            if (sample_valid && !sample_block && sample_word == 2'd1) begin
                bytes_high_hold <= sample_bytes[47:32];
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (sample_valid) begin
            if (sample_block) begin
                select_value <= sample_block_value;
            end else begin
                case (sample_word)
                    2'd0:    select_value <= sample_packets;
                    2'd1:    select_value <= sample_bytes[31:0];
                    2'd2:    select_value <= 32'(bytes_high_hold);
                    default: select_value <= sample_errors;
                endcase
            end
        end
    end

    // Hop towards the slave
    logic        hop_valid;
    logic [31:0] hop_value;

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            hop_valid <= 1'b0;
        end else begin
            hop_valid <= select_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        if (select_valid) begin
            hop_value <= select_value;
        end
    end

    // -----------------------------------------------------------------------
    // Results to the AHB-Lite slave
    // -----------------------------------------------------------------------

    // The hop is valid in a core_phase cycle, since the strobe falls in the
    // cycle after one.
    logic rdata_load;

    assign rdata_load = core_phase & hop_valid;

    always_ff @(posedge clk_core) begin
        if (rdata_load) begin
            xfer_core_rdata <= hop_value;
        end
    end

    xfer_core_enable_in_phase :
        assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0)
                         !rdata_load || clk_fab);

    hop_valid_in_phase :
        assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0)
                         !hop_valid || core_phase);

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            stat_done_core <= 1'b0;
            core_up_core   <= 1'b0;
        end else if (core_phase) begin
            stat_done_core <= hop_valid;
            core_up_core   <= 1'b1;
        end
    end

endmodule

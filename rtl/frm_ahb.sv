// ---------------------------------------------------------------------------
// frm_ahb.sv    AHB-Lite slave and register map
// ---------------------------------------------------------------------------

module frm_ahb #(
    parameter int STAT_CHANNELS = 16
) (
    input  logic        clk_fab,
    input  logic        fab_reset,
    input  logic        core_reset_fab,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic        ahb_hready,
    input  logic [31:0] ahb_hwdata,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    output logic        stat_request_fab,
    output logic [9:0]  stat_address_fab,
    output logic        stat_clear_fab,
    input  logic [31:0] xfer_core_rdata,
    input  logic        stat_done_core,
    input  logic        core_up_core
);

    localparam logic [31:0] ID_VALUE = 32'h46524D01;

    // -----------------------------------------------------------------------
    // Address phase decode
    // -----------------------------------------------------------------------

    // Accesses from 0x010 up end in ERROR while the core reset is seen here.
    // After its release the core comes up once frm_phase has locked, a few
    // cycles later, and a counter read waits for that before its request.
    logic [9:0] word_address;
    logic       address_phase;
    logic       core_available;

    assign word_address   = ahb_haddr[11:2];
    assign address_phase  = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign core_available = core_up_core & ~core_reset_fab;

    // Word addresses 0x004 to 0x008 hold the block-wide counters, and sets
    // 0 to STAT_CHANNELS of four words start at 0x040.
    logic is_core_register;
    logic is_block_counter;
    logic is_channel_counter;
    logic is_counter;
    logic is_control;

    assign is_core_register   = (word_address >= 10'd4);
    assign is_block_counter   = (word_address >= 10'd4) && (word_address <= 10'd8);
    assign is_channel_counter = (word_address >= 10'd64)
                             && (word_address[9:2] <= 8'(16 + STAT_CHANNELS));
    assign is_counter         = is_block_counter | is_channel_counter;
    assign is_control         = (word_address == 10'd2);

    logic [31:0] direct_value;

    always_comb begin
        case (word_address)
            10'd0:   direct_value = ID_VALUE;
            10'd1:   direct_value = 32'(STAT_CHANNELS);
            10'd3:   direct_value = {31'd0, core_available};
            default: direct_value = 32'd0;
        endcase
    end

    // -----------------------------------------------------------------------
    // Pending transfer
    // -----------------------------------------------------------------------

    // The flag marks a data phase of this slave that has not ended. It keeps
    // counting through a fab reset alone, so that a transfer caught by the
    // reset still gets its ERROR response after the release.
    logic both_resets;
    logic transfer_pending;
    logic transfer_pending_next;

    assign both_resets           = fab_reset & core_reset_fab;
    assign transfer_pending_next = ahb_hready ? address_phase : transfer_pending;

    always_ff @(posedge clk_fab) begin
        if (both_resets) begin
            transfer_pending <= 1'b0;
        end else begin
            transfer_pending <= transfer_pending_next;
        end
    end

    // -----------------------------------------------------------------------
    // Response state
    // -----------------------------------------------------------------------

    typedef enum logic [2:0] {
        STATE_READY,
        STATE_WAIT_CORE,
        STATE_WAIT,
        STATE_ERROR_FIRST,
        STATE_ERROR_SECOND
    } state_t;

    state_t      state;
    logic        ready_register;
    logic        error_register;
    logic [31:0] read_data;
    logic        control_write;
    logic        bus_free;

    // In these states the current data phase ends at this edge
    assign bus_free = (state == STATE_READY) || (state == STATE_ERROR_SECOND);

    always_ff @(posedge clk_fab) begin
        if (both_resets) begin
            state            <= STATE_READY;
            ready_register   <= 1'b1;
            error_register   <= 1'b0;
            read_data        <= '0;
            control_write    <= 1'b0;
            stat_request_fab <= 1'b0;
            stat_clear_fab   <= 1'b0;
        end else if (fab_reset) begin
            // The outputs are masked while the reset lasts. These values
            // give the first cycle after the release.
            ready_register   <= ~transfer_pending_next;
            error_register   <= transfer_pending_next;
            read_data        <= '0;
            control_write    <= 1'b0;
            stat_request_fab <= 1'b0;
            stat_clear_fab   <= 1'b0;
            if (transfer_pending_next) begin
                state <= STATE_ERROR_FIRST;
            end else begin
                state <= STATE_READY;
            end
        end else begin
            stat_request_fab <= 1'b0;
            stat_clear_fab   <= control_write & ahb_hwdata[0];
            control_write    <= 1'b0;
            case (state)
                STATE_WAIT_CORE: begin
                    if (core_reset_fab) begin
                        state          <= STATE_ERROR_FIRST;
                        error_register <= 1'b1;
                    end else if (core_up_core) begin
                        state            <= STATE_WAIT;
                        stat_request_fab <= 1'b1;
                    end
                end
                STATE_WAIT: begin
                    if (!core_available) begin
                        state          <= STATE_ERROR_FIRST;
                        error_register <= 1'b1;
                    end else if (stat_done_core) begin
                        state          <= STATE_READY;
                        ready_register <= 1'b1;
                        read_data      <= xfer_core_rdata;
                    end
                end
                STATE_ERROR_FIRST: begin
                    state          <= STATE_ERROR_SECOND;
                    ready_register <= 1'b1;
                end
                default: begin
                    ready_register <= 1'b1;
                    error_register <= 1'b0;
                    read_data      <= '0;
                    state          <= STATE_READY;
                    if (address_phase) begin
                        if (is_core_register && core_reset_fab) begin
                            state          <= STATE_ERROR_FIRST;
                            ready_register <= 1'b0;
                            error_register <= 1'b1;
                        end else if (!ahb_hwrite && is_counter && core_up_core) begin
                            state            <= STATE_WAIT;
                            ready_register   <= 1'b0;
                            stat_request_fab <= 1'b1;
                        end else if (!ahb_hwrite && is_counter) begin
                            state          <= STATE_WAIT_CORE;
                            ready_register <= 1'b0;
                        end else if (!ahb_hwrite) begin
                            read_data <= direct_value;
                        end else begin
                            control_write <= is_control;
                        end
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk_fab) begin
        if (bus_free && address_phase) begin
            stat_address_fab <= word_address;
        end
    end

    // -----------------------------------------------------------------------
    // Outputs
    // -----------------------------------------------------------------------

    // A fab reset alone holds the bus in wait states. Both resets together
    // leave it ready, as at power-up.
    logic fab_reset_alone;

    assign fab_reset_alone = fab_reset & ~core_reset_fab;
    assign ahb_hreadyout   = ready_register & ~fab_reset_alone;
    assign ahb_hresp       = error_register & ~fab_reset;
    assign ahb_hrdata      = read_data;

    pending_matches_wait :
        assert property (@(posedge clk_fab) disable iff (fab_reset !== 1'b0)
                         (state != STATE_WAIT && state != STATE_WAIT_CORE) || transfer_pending);

endmodule

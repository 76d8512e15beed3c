// ---------------------------------------------------------------------------
// frm_scan_tb.sv    Shift test through every scan chain of the netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module frm_scan_tb;

    localparam int  CHAINS      = 16;
    localparam int  LENGTH_MAX  = 1000;
    localparam int  EXTRA       = 256;
    localparam int  CYCLES_MAX  = LENGTH_MAX + EXTRA;
    localparam real PERIOD      = 10.0;

    // Pattern sections, in scan_clk cycles from the first bit
    localparam int  ALTERNATING = 64;
    localparam int  MARKER_END  = 128;

    // -----------------------------------------------------------------------
    // Design
    // -----------------------------------------------------------------------

    logic            scan_clk = 1'b0;
    logic            test_mode = 1'b1;
    logic            scan_en = 1'b1;
    logic [15:0]     scan_in = '0;
    wire  [15:0]     scan_out;

    frm_scan_harness u_harness (
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // -----------------------------------------------------------------------
    // Chain table
    // -----------------------------------------------------------------------

    // One line per chain: index, flops, scan_clk cycles from scan_in to
    // scan_out, and the inversion parity, all as traced in the netlist.
    int length [CHAINS];
    int delay  [CHAINS];
    int parity [CHAINS];

    task automatic read_table(input string path);
        int file;
        int index;
        int flops;
        int shift;
        int inverted;
        int found;

        for (int i = 0; i < CHAINS; i++) begin
            length[i] = -1;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "FAIL table: cannot open chain table %s", path);
        end
        while ($fscanf(file, "%d %d %d %d\n", index, flops, shift, inverted) == 4) begin
            if (index < 0 || index >= CHAINS || flops < 1 || flops > LENGTH_MAX || shift < 1 || shift > LENGTH_MAX) begin
                $fatal(1, "FAIL table: unusable line for chain %0d in %s", index, path);
            end
            length[index] = flops;
            delay[index]  = shift;
            parity[index] = inverted & 1;
        end
        $fclose(file);
        found = 0;
        for (int i = 0; i < CHAINS; i++) begin
            if (length[i] > 0) begin
                found++;
            end
        end
        if (found != CHAINS) begin
            $fatal(1, "FAIL table: %s lists %0d of %0d chains", path, found, CHAINS);
        end
    endtask

    // -----------------------------------------------------------------------
    // Pattern
    // -----------------------------------------------------------------------

    // Alternating bits, then a marker bit that walks one place further for
    // each chain, then a pseudo-random run from a seed of the chain's own.
    logic [CYCLES_MAX-1:0] sent [CHAINS];
    logic [CYCLES_MAX-1:0] seen [CHAINS];

    function automatic logic fixed_bit(int chain, int cycle);
        if (cycle < ALTERNATING) begin
            return ((cycle + chain) % 2) == 1;
        end
        return cycle == ALTERNATING + 8 + 2 * chain;
    endfunction

    function automatic logic [31:0] next_state(logic [31:0] state);
        return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    // The first delay after which the chain's marker shows at scan_out
    // with eight clear bits on either side, in scan_clk cycles, or -1.
    function automatic int marker_delay(int chain, int run, logic inverted);
        int place;
        logic bit_seen;
        logic clear;

        place = ALTERNATING + 8 + 2 * chain;
        for (int shift = 0; place + shift + 8 < run; shift++) begin
            clear = 1'b1;
            for (int offset = -8; offset <= 8; offset++) begin
                bit_seen = seen[chain][place + shift + offset] ^ inverted;
                if (bit_seen !== ((offset == 0) ? 1'b1 : 1'b0)) begin
                    clear = 1'b0;
                end
            end
            if (clear) begin
                return shift;
            end
        end
        return -1;
    endfunction

    // -----------------------------------------------------------------------
    // Shift
    // -----------------------------------------------------------------------

    string table_path;
    int    cycles;
    int    passed;
    int    failed;

    initial begin
        logic [31:0] state [CHAINS];

        if (!$value$plusargs("chains=%s", table_path)) begin
            $fatal(1, "FAIL table: no +chains=FILE given");
        end
        read_table(table_path);

        cycles = 0;
        for (int i = 0; i < CHAINS; i++) begin
            cycles = (delay[i] > cycles) ? delay[i] : cycles;
            state[i] = 32'h1234_5679 + 32'(i) * 32'h0101_0101;
        end
        cycles += EXTRA;

        // test_mode puts scan_clk on both trees and scan_en selects SI. The
        // tester sets scan_in a quarter cycle after the rising edge and reads
        // scan_out at nine tenths of the cycle.
        #(PERIOD);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_clk = 1'b1;
            #(PERIOD / 4);
            for (int i = 0; i < CHAINS; i++) begin
                if (cycle < MARKER_END) begin
                    sent[i][cycle] = fixed_bit(i, cycle);
                end else begin
                    state[i] = next_state(state[i]);
                    sent[i][cycle] = state[i][0];
                end
                scan_in[i] = sent[i][cycle];
            end
            #(PERIOD / 4);
            scan_clk = 1'b0;
            #(PERIOD * 0.4);
            for (int i = 0; i < CHAINS; i++) begin
                seen[i][cycle] = scan_out[i];
            end
            #(PERIOD * 0.1);
        end

        // -------------------------------------------------------------------
        // Check
        // -------------------------------------------------------------------

        passed = 0;
        failed = 0;
        for (int i = 0; i < CHAINS; i++) begin
            int wrong;
            int unknown;
            int marker;
            int flipped;
            logic inverted;
            logic bit_seen;
            logic bit_sent;
            string marker_text;
            string polarity;

            inverted = parity[i] != 0;
            if (inverted) begin
                polarity = "inverted";
            end else begin
                polarity = "not inverted";
            end
            wrong = 0;
            unknown = 0;
            // Each bit is copied out before it is compared, since a bit select
            // with a variable index read 1 from $isunknown in every case.
            for (int cycle = delay[i]; cycle < cycles; cycle++) begin
                bit_seen = seen[i][cycle];
                bit_sent = sent[i][cycle - delay[i]] ^ inverted;
                if (bit_seen !== 1'b0 && bit_seen !== 1'b1) begin
                    unknown++;
                end else if (bit_seen !== bit_sent) begin
                    wrong++;
                end
            end
            marker  = marker_delay(i, cycles, inverted);
            flipped = marker_delay(i, cycles, !inverted);
            if (marker >= 0) begin
                marker_text = $sformatf("after %0d cycles", marker);
            end else if (flipped >= 0) begin
                marker_text = $sformatf("inverted after %0d cycles", flipped);
            end else begin
                marker_text = "not seen";
            end

            if (wrong == 0 && unknown == 0) begin
                passed++;
                $display("PASS chain %0d: %0d flops, %0d bits out after %0d cycles, %s",
                         i, length[i], cycles - delay[i], delay[i], polarity);
            end else begin
                failed++;
                $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong and %0d unknown after %0d cycles, %s; marker %s",
                         i, length[i], wrong, cycles - delay[i], unknown, delay[i], polarity, marker_text);
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "FAIL scan shift: %0d chains broken", failed);
        end
        $finish;
    end

endmodule

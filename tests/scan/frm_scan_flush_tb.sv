// ---------------------------------------------------------------------------
// frm_scan_flush_tb.sv    Flush and length of every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module frm_scan_flush_tb;

    localparam int  CHAINS      = 16;
    localparam int  LENGTH_MAX  = 1000;
    localparam int  CYCLES_MAX  = 2 * LENGTH_MAX + 512;
    localparam real PERIOD      = 10.0;

    // Pattern sections in scan_clk cycles
    localparam int  FLUSH_EXTRA = 128;
    localparam int  GAP         = 64;
    localparam int  TAIL        = 64;
    localparam int  CLEAR       = 16;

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

    // One line per chain: index, flops, edge of the head flop (rise or
    // fall) and the inversion parity, all from the netlist.
    int length   [CHAINS];
    int expected [CHAINS];
    int parity   [CHAINS];
    string head  [CHAINS];

    task automatic read_table(input string path);
        int file;
        int index;
        int flops;
        int inverted;
        int found;
        string head_word;

        for (int i = 0; i < CHAINS; i++) begin
            length[i] = -1;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "FAIL table: cannot open chain table %s", path);
        end
        while ($fscanf(file, "%d %d %s %d\n", index, flops, head_word, inverted) == 4) begin
            if (index < 0 || index >= CHAINS || flops < 2 || flops > LENGTH_MAX || (head_word != "rise" && head_word != "fall")) begin
                $fatal(1, "FAIL table: unusable line for chain %0d in %s", index, path);
            end
            length[index] = flops;
            head[index]   = head_word;
            parity[index] = inverted & 1;

            // The tester sets scan_in a quarter cycle after the rising edge.
            // A falling-edge head takes that bit at the falling edge of the
            // same cycle and passes it on at the next rising edge, so its
            // chain is one cycle shorter than its flop count.
            expected[index] = (head_word == "fall") ? flops - 1 : flops;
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

    // A 0011 flush longer than every chain, zeros, a single one at cycle
    // marker, and zeros to the end. Every chain gets the same bits.
    int flush;
    int marker;
    int cycles;
    logic [CYCLES_MAX-1:0] sent;
    logic [CYCLES_MAX-1:0] seen [CHAINS];

    function automatic logic pattern_bit(int cycle);
        if (cycle < flush) begin
            return (cycle % 4) >= 2;
        end
        return cycle == marker;
    endfunction

    // Cycles from scan_in to scan_out of the single one, which must show
    // with CLEAR zeros on either side, or -1.
    function automatic int measured_length(int chain, logic inverted);
        logic bit_seen;
        logic clear;

        for (int shift = 0; marker + shift + CLEAR < cycles; shift++) begin
            clear = 1'b1;
            for (int offset = -CLEAR; offset <= CLEAR; offset++) begin
                bit_seen = seen[chain][marker + shift + offset] ^ inverted;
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
    int    longest;
    int    passed;
    int    failed;

    initial begin
        if (!$value$plusargs("chains=%s", table_path)) begin
            $fatal(1, "FAIL table: no +chains=FILE given");
        end
        read_table(table_path);

        longest = 0;
        for (int i = 0; i < CHAINS; i++) begin
            longest = (length[i] > longest) ? length[i] : longest;
        end
        flush  = (longest + FLUSH_EXTRA + 3) / 4 * 4;
        marker = flush + GAP;
        cycles = marker + longest + TAIL;

        // test_mode puts scan_clk on both trees and scan_en selects SI. The
        // tester sets scan_in a quarter cycle after the rising edge and reads
        // scan_out at nine tenths of the cycle.
        #(PERIOD);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_clk = 1'b1;
            #(PERIOD / 4);
            sent[cycle] = pattern_bit(cycle);
            scan_in = {CHAINS{sent[cycle]}};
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
            int measured;
            int flipped;
            int shift;
            int wrong;
            int unknown;
            logic inverted;
            logic bit_seen;
            logic bit_sent;
            string edge_text;
            string length_text;
            string polarity;

            inverted  = parity[i] != 0;
            polarity  = inverted ? "inverted" : "not inverted";
            edge_text = (head[i] == "fall") ? "falling" : "rising";
            measured  = measured_length(i, inverted);
            flipped   = measured_length(i, !inverted);
            if (measured == expected[i]) begin
                length_text = $sformatf("length %0d cycles as expected", measured);
            end else if (measured >= 0) begin
                length_text = $sformatf("length %0d cycles measured against %0d expected", measured, expected[i]);
            end else if (flipped >= 0) begin
                length_text = $sformatf("single one inverted after %0d cycles against %0d expected", flipped, expected[i]);
            end else begin
                length_text = $sformatf("single one not seen, %0d cycles expected", expected[i]);
            end

            // Everything from the first bit out is compared at the measured
            // length, or the expected one where none was measured. Each bit
            // is copied out first, since a bit select with a variable index
            // read 1 from $isunknown in every case.
            shift   = (measured >= 0) ? measured : expected[i];
            wrong   = 0;
            unknown = 0;
            for (int cycle = shift; cycle < cycles; cycle++) begin
                bit_seen = seen[i][cycle];
                bit_sent = sent[cycle - shift] ^ inverted;
                if (bit_seen !== 1'b0 && bit_seen !== 1'b1) begin
                    unknown++;
                end else if (bit_seen !== bit_sent) begin
                    wrong++;
                end
            end

            if (measured == expected[i] && wrong == 0 && unknown == 0) begin
                passed++;
                $display("PASS chain %0d: %0d flops, head %s edge, %s, %0d flush bits out unchanged, %s",
                         i, length[i], edge_text, length_text, flush, polarity);
            end else begin
                failed++;
                $display("FAIL chain %0d: %0d flops, head %s edge, %s, %0d of %0d bits wrong and %0d unknown, %s",
                         i, length[i], edge_text, length_text, wrong, cycles - shift, unknown, polarity);
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "FAIL scan flush: %0d of %0d chains failed", failed, CHAINS);
        end
        $finish;
    end

endmodule

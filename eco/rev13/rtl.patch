diff --git a/rtl/frm_ahb.sv b/rtl/frm_ahb.sv
index 3f5f8e6..b13b79a 100644
--- a/rtl/frm_ahb.sv
+++ b/rtl/frm_ahb.sv
@@ -8,6 +8,7 @@ module frm_ahb #(
     input  logic        clk_fab,
     input  logic        fab_reset,
     input  logic        core_reset_fab,
+    input  logic        check_rest,
 
     input  logic        ahb_hsel,
     input  logic [11:0] ahb_haddr,
@@ -88,22 +89,17 @@ module frm_ahb #(
     // Pending transfer
     // -----------------------------------------------------------------------
 
-    // The flag marks a data phase of this slave that has not ended. It keeps
-    // counting through a fab reset alone, so that a transfer caught by the
-    // reset still gets its ERROR response after the release.
-    logic both_resets;
+    // The flag marks a data phase of this slave that has not ended. No reset
+    // clears it, so that a transfer caught by a fab reset, with or without
+    // a core reset, still gets its ERROR response after the release. At
+    // power-up the bus in its own reset holds ahb_hready high and clears it.
     logic transfer_pending;
     logic transfer_pending_next;
 
-    assign both_resets           = fab_reset & core_reset_fab;
     assign transfer_pending_next = ahb_hready ? address_phase : transfer_pending;
 
     always_ff @(posedge clk_fab) begin
-        if (both_resets) begin
-            transfer_pending <= 1'b0;
-        end else begin
-            transfer_pending <= transfer_pending_next;
-        end
+        transfer_pending <= transfer_pending_next;
     end
 
     // -----------------------------------------------------------------------
@@ -129,18 +125,10 @@ module frm_ahb #(
     assign bus_free = (state == STATE_READY) || (state == STATE_ERROR_SECOND);
 
     always_ff @(posedge clk_fab) begin
-        if (both_resets) begin
-            state               <= STATE_READY;
-            ready_register      <= 1'b1;
-            error_register      <= 1'b0;
-            read_data           <= '0;
-            control_write       <= 1'b0;
-            stat_request_fab    <= 1'b0;
-            stat_clear_fab      <= 1'b0;
-            stat_flag_clear_fab <= 1'b0;
-        end else if (fab_reset) begin
-            // The outputs are masked while the reset lasts. These values
-            // give the first cycle after the release.
+        if (fab_reset) begin
+            // While the reset lasts the outputs show a waiting transfer as
+            // wait states with hresp low. These values give the first cycle
+            // after the release.
             ready_register      <= ~transfer_pending_next;
             error_register      <= transfer_pending_next;
             read_data           <= '0;
@@ -241,17 +229,23 @@ module frm_ahb #(
     // Outputs
     // -----------------------------------------------------------------------
 
-    // A fab reset alone holds the bus in wait states. Both resets together
-    // leave it ready, as at power-up.
-    logic fab_reset_alone;
-
-    assign fab_reset_alone = fab_reset & ~core_reset_fab;
-    assign ahb_hreadyout   = ready_register & ~fab_reset_alone;
-    assign ahb_hresp       = error_register & ~fab_reset;
-    assign ahb_hrdata      = read_data;
+    // A fab reset holds a data phase of this slave in wait states, with
+    // hresp low, until the ERROR after the release. A fab reset alone also
+    // holds the bus when no transfer waits, while both resets leave it
+    // ready. An ERROR whose first cycle was driven ends in the next cycle
+    // even if the fab reset takes effect between the two, because AHB-Lite
+    // gives a started ERROR no other end.
+    logic error_second;
+    logic fab_hold;
+
+    assign error_second  = state == STATE_ERROR_SECOND;
+    assign fab_hold      = fab_reset & (~core_reset_fab | transfer_pending) & ~error_second;
+    assign ahb_hreadyout = ready_register & ~fab_hold;
+    assign ahb_hresp     = error_register & ~(fab_reset & ~error_second);
+    assign ahb_hrdata    = read_data;
 
     pending_matches_wait :
-        assert property (@(posedge clk_fab) disable iff (fab_reset !== 1'b0)
+        assert property (@(posedge clk_fab) disable iff (fab_reset !== 1'b0 || check_rest !== 1'b0)
                          (state != STATE_WAIT && state != STATE_WAIT_CORE) || transfer_pending);
 
 endmodule
diff --git a/rtl/frm_gearbox.sv b/rtl/frm_gearbox.sv
index 42d30ba..e15c41a 100644
--- a/rtl/frm_gearbox.sv
+++ b/rtl/frm_gearbox.sv
@@ -9,6 +9,7 @@ module frm_gearbox #(
     input  logic          fab_reset,
     input  logic          core_reset_fab,
     input  logic          test_mode,
+    input  logic          check_rest,
 
     input  logic          word_valid_core,
     input  logic [1023:0] xfer_core_data,
@@ -342,15 +343,15 @@ module frm_gearbox #(
     // -----------------------------------------------------------------------
 
     skid_never_overflows :
-        assert property (@(posedge clk_fab) disable iff (fab_reset !== 1'b0)
+        assert property (@(posedge clk_fab) disable iff (fab_reset !== 1'b0 || check_rest !== 1'b0)
                          !skid_write || (skid_count < COUNT_BITS'(SKID_WORDS)));
 
     word_has_credit :
-        assert property (@(posedge clk_fab) disable iff (fab_reset !== 1'b0)
+        assert property (@(posedge clk_fab) disable iff (fab_reset !== 1'b0 || check_rest !== 1'b0)
                          !arrive || (outstanding != '0));
 
     output_load_when_free :
-        assert property (@(posedge clk_fab) disable iff (fab_reset !== 1'b0)
+        assert property (@(posedge clk_fab) disable iff (fab_reset !== 1'b0 || check_rest !== 1'b0)
                          !output_load || output_free);
 
 endmodule
diff --git a/rtl/frm_packer.sv b/rtl/frm_packer.sv
index d8d6695..b315c0c 100644
--- a/rtl/frm_packer.sv
+++ b/rtl/frm_packer.sv
@@ -7,6 +7,7 @@ module frm_packer #(
 ) (
     input  logic                         clk_core,
     input  logic                         core_reset,
+    input  logic                         check_rest,
     input  logic                         core_phase,
 
     // Compacted stream
@@ -106,6 +107,7 @@ module frm_packer #(
     logic                          runt_end;
     logic                          commit_end;
     logic                          overflow_end;
+    logic                          rewind_end;
     logic                          continuing;
     logic                          overflow_mid;
     logic                          rewind;
@@ -129,10 +131,13 @@ module frm_packer #(
     assign overflow_end = end_stored && !cmp_end_runt && !end_fits;
     assign continuing = storing && !cmp_end;
     assign overflow_mid = continuing && !all_fit;
-    assign rewind = runt_end || overflow_end || overflow_mid;
+    assign rewind_end = runt_end || overflow_end;
+    assign rewind = rewind_end || overflow_mid;
 
+    // A packet that starts in the group of a runt's end or of an overflow
+    // at an end is placed from the rewound packet's first segment.
     always_comb begin
-        if (runt_end) begin
+        if (rewind_end) begin
             new_fits = new_fit_start;
         end else if (commit_end) begin
             new_fits = all_fit;
@@ -141,7 +146,7 @@ module frm_packer #(
         end
     end
 
-    assign new_stored = cmp_start && !overflow_end && new_fits;
+    assign new_stored = cmp_start && new_fits;
     assign new_dropped = cmp_start && !new_stored;
 
     // Positions after each outcome, summed ahead of the decisions
@@ -184,7 +189,7 @@ module frm_packer #(
     logic                          full_start_after;
 
     always_comb begin
-        if (runt_end) begin
+        if (rewind_end) begin
             place_rebase = 1'b1;
             place_base = start_minus_end;
             lane_low = end_lanes;
@@ -193,7 +198,7 @@ module frm_packer #(
             start_after = start_position;
             full_after = new_stored ? taken_start_new : taken_start;
             full_start_after = taken_start;
-        end else if (overflow_end || overflow_mid) begin
+        end else if (overflow_mid) begin
             place_rebase = 1'b1;
             place_base = start_position[POSITION_BITS-1:0];
             lane_low = 4'd0;
@@ -338,6 +343,7 @@ module frm_packer #(
         ) u_slice (
             .clk_core               (clk_core),
             .core_reset             (core_reset),
+            .check_rest             (check_rest),
             .broadcast_data         (broadcast_data),
             .broadcast_rebase       (broadcast_rebase),
             .broadcast_place_base   (broadcast_place_base),
@@ -550,22 +556,22 @@ module frm_packer #(
     // Checks
     // -----------------------------------------------------------------------
 
-    // The checks rest while the core reset is high, or still unknown at
-    // power-up in a four-state simulation.
+    // The checks rest while check_rest or the core reset is high, or either
+    // is still unknown in a four-state simulation.
 
     // The interface allows 10 cycles from the EOP word in the input register
     // to the commit of its descriptor.
-    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) !latency_valid || latency_cycles <= 5'(LATENCY_LIMIT));
+    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || check_rest !== 1'b0) !latency_valid || latency_cycles <= 5'(LATENCY_LIMIT));
 
     // Tail queue bounds
-    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) tail_kept + TAIL_BITS'(broadcast_commit) <= TAIL_BITS'(TAIL));
+    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || check_rest !== 1'b0) tail_kept + TAIL_BITS'(broadcast_commit) <= TAIL_BITS'(TAIL));
 
-    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) TAIL_BITS'(removed) <= tail_committed);
+    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || check_rest !== 1'b0) TAIL_BITS'(removed) <= tail_committed);
 
     // Tags of uncommitted packets stay apart from the open packet's tag
-    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) uncommitted < TAIL_BITS'(TAGS));
+    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || check_rest !== 1'b0) uncommitted < TAIL_BITS'(TAGS));
 
     // Packets of 8 or more segments never fill the descriptor SRAM
-    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) !write_pair || pairs_stored < (PAIR_BITS+1)'(1 << PAIR_BITS));
+    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || check_rest !== 1'b0) !write_pair || pairs_stored < (PAIR_BITS+1)'(1 << PAIR_BITS));
 
 endmodule
diff --git a/rtl/frm_packer_slice.sv b/rtl/frm_packer_slice.sv
index acb43e4..9a4395f 100644
--- a/rtl/frm_packer_slice.sv
+++ b/rtl/frm_packer_slice.sv
@@ -9,6 +9,7 @@ module frm_packer_slice #(
 ) (
     input  logic                       clk_core,
     input  logic                       core_reset,
+    input  logic                       check_rest,
 
     // Group broadcast
     input  logic [511:0]               broadcast_data,
@@ -254,8 +255,8 @@ module frm_packer_slice #(
         .rdata (read_data)
     );
 
-    // No row is left unwritten at a read. The check rests while the core
-    // reset is high or still unknown.
-    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) !(vacate && read_enable));
+    // No row is left unwritten at a read. The check rests while check_rest
+    // or the core reset is high, or either is still unknown.
+    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || check_rest !== 1'b0) !(vacate && read_enable));
 
 endmodule
diff --git a/rtl/frm_phase.sv b/rtl/frm_phase.sv
index c7ce3f8..36274b5 100644
--- a/rtl/frm_phase.sv
+++ b/rtl/frm_phase.sv
@@ -7,6 +7,7 @@ module frm_phase (
     input  logic clk_fab,
     input  logic core_reset,
     input  logic core_reset_fab,
+    input  logic check_rest,
     output logic core_phase
 );
 
@@ -50,7 +51,7 @@ module frm_phase (
 
     // In the cycle marked by core_phase, clk_fab is high at the falling edge
     core_phase_matches_fab :
-        assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0)
+        assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0 || check_rest !== 1'b0)
                          !core_phase || clk_fab);
 
 endmodule
diff --git a/rtl/frm_reader.sv b/rtl/frm_reader.sv
index 6f47839..2da4399 100644
--- a/rtl/frm_reader.sv
+++ b/rtl/frm_reader.sv
@@ -11,6 +11,7 @@ module frm_reader #(
     input  logic                         clk_fab,
     input  logic                         core_reset,
     input  logic                         fab_reset_core,
+    input  logic                         check_rest,
     input  logic                         core_phase,
 
     // Descriptors
@@ -340,15 +341,15 @@ module frm_reader #(
     // Checks
     // -----------------------------------------------------------------------
 
-    // The checks rest while the core reset is high, or still unknown at
-    // power-up in a four-state simulation.
+    // The checks rest while check_rest or the core reset is high, or either
+    // is still unknown in a four-state simulation.
 
     // Crossing loads only while clk_fab is high
-    assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0) !xfer_load || clk_fab);
+    assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0 || check_rest !== 1'b0) !xfer_load || clk_fab);
 
-    assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0) !core_phase || clk_fab);
+    assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0 || check_rest !== 1'b0) !core_phase || clk_fab);
 
     // Prefetch queue bound
-    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0) kept + 3'(desc_push_count) <= 3'(PREFETCH));
+    assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || check_rest !== 1'b0) kept + 3'(desc_push_count) <= 3'(PREFETCH));
 
 endmodule
diff --git a/rtl/frm_stats.sv b/rtl/frm_stats.sv
index f67dfd3..ef4535f 100644
--- a/rtl/frm_stats.sv
+++ b/rtl/frm_stats.sv
@@ -10,6 +10,7 @@ module frm_stats #(
     input  logic        core_reset,
     input  logic        core_phase,
     input  logic        test_mode,
+    input  logic        check_rest,
 
     input  logic [3:0]  dec_crc_errors,
     input  logic [3:0]  dec_proto_errors,
@@ -64,7 +65,7 @@ module frm_stats #(
     end
 
     xfer_fab_enable_in_phase :
-        assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0)
+        assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0 || check_rest !== 1'b0)
                          !core_phase || clk_fab);
 
     // A captured request stays for two cycles; the second one is masked,
@@ -259,7 +260,7 @@ module frm_stats #(
     end
 
     xfer_core_overflow_enable_in_phase :
-        assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0)
+        assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0 || check_rest !== 1'b0)
                          !core_phase || clk_fab);
 
     // -----------------------------------------------------------------------
@@ -397,11 +398,11 @@ module frm_stats #(
     end
 
     xfer_core_enable_in_phase :
-        assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0)
+        assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0 || check_rest !== 1'b0)
                          !rdata_load || clk_fab);
 
     hop_valid_in_phase :
-        assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0)
+        assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || check_rest !== 1'b0)
                          !hop_valid || core_phase);
 
     always_ff @(posedge clk_core) begin
diff --git a/rtl/frm_top.sv b/rtl/frm_top.sv
index c32e2ae..2052a36 100644
--- a/rtl/frm_top.sv
+++ b/rtl/frm_top.sv
@@ -81,6 +81,8 @@ module frm_top #(
     logic core_reset_fab;
     logic fab_reset_core;
     logic core_phase;
+    logic core_check_rest;
+    logic fab_check_rest;
 
     frm_reset_sync u_core_reset (
         .clk       (core_clock),
@@ -110,11 +112,23 @@ module frm_top #(
         .reset     (fab_reset_core)
     );
 
+    // A scan shift leaves state that means nothing until the resets act, and
+    // each synchronizer passes its pin on two edges of its domain's clock,
+    // which is scan_clk in test mode. The checks of each domain therefore
+    // rest while test_mode is high or the domain's reset pin is low, as well
+    // as while its synchronized reset is high, so that resets asserted before
+    // test_mode falls cover the exit from shift mode with any number of
+    // scan_clk edges in between. Only the checks read these two signals, and
+    // they are not synthesized.
+    assign core_check_rest = test_mode | ~rst_core_n;
+    assign fab_check_rest  = test_mode | ~rst_fab_n;
+
     frm_phase u_phase (
         .clk_core       (core_clock),
         .clk_fab        (fab_clock),
         .core_reset     (core_reset),
         .core_reset_fab (core_reset_fab),
+        .check_rest     (core_check_rest),
         .core_phase     (core_phase)
     );
 
@@ -256,6 +270,7 @@ module frm_top #(
     ) u_packer (
         .clk_core           (core_clock),
         .core_reset         (core_reset),
+        .check_rest         (core_check_rest),
         .core_phase         (core_phase),
         .cmp_count          (cmp_count),
         .cmp_data           (cmp_data),
@@ -305,6 +320,7 @@ module frm_top #(
         .clk_fab            (fab_clock),
         .core_reset         (core_reset),
         .fab_reset_core     (fab_reset_core),
+        .check_rest         (core_check_rest),
         .core_phase         (core_phase),
         .desc_push_count    (desc_push_count),
         .desc_push_data     (desc_push_data),
@@ -331,6 +347,7 @@ module frm_top #(
         .fab_reset       (fab_reset),
         .core_reset_fab  (core_reset_fab),
         .test_mode       (test_mode),
+        .check_rest      (fab_check_rest),
         .word_valid_core (word_valid_core),
         .xfer_core_data  (xfer_core_data),
         .xfer_core_valid (xfer_core_valid),
@@ -371,6 +388,7 @@ module frm_top #(
         .core_reset       (core_reset),
         .core_phase       (core_phase),
         .test_mode        (test_mode),
+        .check_rest       (core_check_rest),
         .dec_crc_errors   (dec_crc_errors),
         .dec_proto_errors (dec_proto_errors),
         .dec_runt_drops   (dec_runt_drops),
@@ -397,6 +415,7 @@ module frm_top #(
         .clk_fab          (fab_clock),
         .fab_reset        (fab_reset),
         .core_reset_fab   (core_reset_fab),
+        .check_rest       (fab_check_rest),
         .ahb_hsel         (ahb_hsel),
         .ahb_haddr        (ahb_haddr),
         .ahb_htrans       (ahb_htrans),

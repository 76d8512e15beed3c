diff --git a/rtl/frm_ahb.sv b/rtl/frm_ahb.sv
index 9487ffe..9a2d303 100644
--- a/rtl/frm_ahb.sv
+++ b/rtl/frm_ahb.sv
@@ -22,12 +22,14 @@ module frm_ahb #(
     output logic        stat_request_fab,
     output logic [9:0]  stat_address_fab,
     output logic        stat_clear_fab,
+    output logic        stat_flag_clear_fab,
     input  logic [31:0] xfer_core_rdata,
+    input  logic        xfer_core_overflow,
     input  logic        stat_done_core,
     input  logic        core_up_core
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h46524D01;
+    localparam logic [31:0] ID_VALUE = 32'h46524D02;
 
     // -----------------------------------------------------------------------
     // Address phase decode
@@ -59,13 +61,15 @@ module frm_ahb #(
     assign is_counter         = is_block_counter | is_channel_counter;
     assign is_control         = (word_address == 10'd2);
 
+    // The phased copy of the overflow flag stops in a core reset, so STATUS
+    // bit 1 reads 0 until the core is up again.
     logic [31:0] direct_value;
 
     always_comb begin
         case (word_address)
             10'd0:   direct_value = ID_VALUE;
             10'd1:   direct_value = 32'(STAT_CHANNELS);
-            10'd3:   direct_value = {31'd0, core_available};
+            10'd3:   direct_value = {30'd0, xfer_core_overflow & core_available, core_available};
             default: direct_value = 32'd0;
         endcase
     end
@@ -116,31 +120,34 @@ module frm_ahb #(
 
     always_ff @(posedge clk_fab) begin
         if (both_resets) begin
-            state            <= STATE_READY;
-            ready_register   <= 1'b1;
-            error_register   <= 1'b0;
-            read_data        <= '0;
-            control_write    <= 1'b0;
-            stat_request_fab <= 1'b0;
-            stat_clear_fab   <= 1'b0;
+            state               <= STATE_READY;
+            ready_register      <= 1'b1;
+            error_register      <= 1'b0;
+            read_data           <= '0;
+            control_write       <= 1'b0;
+            stat_request_fab    <= 1'b0;
+            stat_clear_fab      <= 1'b0;
+            stat_flag_clear_fab <= 1'b0;
         end else if (fab_reset) begin
             // The outputs are masked while the reset lasts. These values
             // give the first cycle after the release.
-            ready_register   <= ~transfer_pending_next;
-            error_register   <= transfer_pending_next;
-            read_data        <= '0;
-            control_write    <= 1'b0;
-            stat_request_fab <= 1'b0;
-            stat_clear_fab   <= 1'b0;
+            ready_register      <= ~transfer_pending_next;
+            error_register      <= transfer_pending_next;
+            read_data           <= '0;
+            control_write       <= 1'b0;
+            stat_request_fab    <= 1'b0;
+            stat_clear_fab      <= 1'b0;
+            stat_flag_clear_fab <= 1'b0;
             if (transfer_pending_next) begin
                 state <= STATE_ERROR_FIRST;
             end else begin
                 state <= STATE_READY;
             end
         end else begin
-            stat_request_fab <= 1'b0;
-            stat_clear_fab   <= control_write & ahb_hwdata[0];
-            control_write    <= 1'b0;
+            stat_request_fab    <= 1'b0;
+            stat_clear_fab      <= control_write & ahb_hwdata[0];
+            stat_flag_clear_fab <= control_write & ahb_hwdata[1];
+            control_write       <= 1'b0;
             case (state)
                 STATE_WAIT_CORE: begin
                     if (core_reset_fab) begin
diff --git a/rtl/frm_stats.sv b/rtl/frm_stats.sv
index 0f06883..f67dfd3 100644
--- a/rtl/frm_stats.sv
+++ b/rtl/frm_stats.sv
@@ -26,7 +26,9 @@ module frm_stats #(
     input  logic        stat_request_fab,
     input  logic [9:0]  stat_address_fab,
     input  logic        stat_clear_fab,
+    input  logic        stat_flag_clear_fab,
     output logic [31:0] xfer_core_rdata,
+    output logic        xfer_core_overflow,
     output logic        stat_done_core,
     output logic        core_up_core
 );
@@ -41,14 +43,17 @@ module frm_stats #(
     logic       xfer_fab_request;
     logic [9:0] xfer_fab_address;
     logic       xfer_fab_clear;
+    logic       xfer_fab_flag_clear;
 
     always_ff @(posedge clk_core) begin
         if (core_reset) begin
-            xfer_fab_request <= 1'b0;
-            xfer_fab_clear   <= 1'b0;
+            xfer_fab_request    <= 1'b0;
+            xfer_fab_clear      <= 1'b0;
+            xfer_fab_flag_clear <= 1'b0;
         end else if (core_phase) begin
-            xfer_fab_request <= stat_request_fab;
-            xfer_fab_clear   <= stat_clear_fab;
+            xfer_fab_request    <= stat_request_fab;
+            xfer_fab_clear      <= stat_clear_fab;
+            xfer_fab_flag_clear <= stat_flag_clear_fab;
         end
     end
 
@@ -66,14 +71,17 @@ module frm_stats #(
     // so each clk_fab pulse acts once.
     logic read_strobe;
     logic clear_core;
+    logic flag_clear_core;
 
     assign read_strobe = xfer_fab_request & ~core_phase;
 
     always_ff @(posedge clk_core) begin
         if (core_reset) begin
-            clear_core <= 1'b0;
+            clear_core      <= 1'b0;
+            flag_clear_core <= 1'b0;
         end else begin
-            clear_core <= xfer_fab_clear & ~core_phase;
+            clear_core      <= xfer_fab_clear & ~core_phase;
+            flag_clear_core <= xfer_fab_flag_clear & ~core_phase;
         end
     end
 
@@ -225,6 +233,35 @@ module frm_stats #(
         end
     end
 
+    // -----------------------------------------------------------------------
+    // Overflow flag
+    // -----------------------------------------------------------------------
+
+    // The flag takes the ungated clock, so that a drop, a clear and the core
+    // reset each reach it whatever the counter gates do. A drop in the cycle
+    // of a clear leaves it set.
+    logic overflow_flag;
+
+    always_ff @(posedge clk_core) begin
+        if (core_reset) begin
+            overflow_flag <= 1'b0;
+        end else begin
+            overflow_flag <= overflow_increment | (overflow_flag & ~flag_clear_core);
+        end
+    end
+
+    // Copy for the STATUS read in clk_fab, loaded in the frm_phase phase and
+    // never reset
+    always_ff @(posedge clk_core) begin
+        if (core_phase) begin
+            xfer_core_overflow <= overflow_flag;
+        end
+    end
+
+    xfer_core_overflow_enable_in_phase :
+        assert property (@(negedge clk_core) disable iff (core_reset !== 1'b0)
+                         !core_phase || clk_fab);
+
     // -----------------------------------------------------------------------
     // Read path
     // -----------------------------------------------------------------------
diff --git a/rtl/frm_top.sv b/rtl/frm_top.sv
index b223f9d..c32e2ae 100644
--- a/rtl/frm_top.sv
+++ b/rtl/frm_top.sv
@@ -357,7 +357,9 @@ module frm_top #(
     logic        stat_request_fab;
     logic [9:0]  stat_address_fab;
     logic        stat_clear_fab;
+    logic        stat_flag_clear_fab;
     logic [31:0] xfer_core_rdata;
+    logic        xfer_core_overflow;
     logic        stat_done_core;
     logic        core_up_core;
 
@@ -381,10 +383,12 @@ module frm_top #(
         .latency_cycles   (latency_cycles),
         .stat_request_fab (stat_request_fab),
         .stat_address_fab (stat_address_fab),
-        .stat_clear_fab   (stat_clear_fab),
-        .xfer_core_rdata  (xfer_core_rdata),
-        .stat_done_core   (stat_done_core),
-        .core_up_core     (core_up_core)
+        .stat_clear_fab      (stat_clear_fab),
+        .stat_flag_clear_fab (stat_flag_clear_fab),
+        .xfer_core_rdata     (xfer_core_rdata),
+        .xfer_core_overflow  (xfer_core_overflow),
+        .stat_done_core      (stat_done_core),
+        .core_up_core        (core_up_core)
     );
 
     frm_ahb #(
@@ -404,10 +408,12 @@ module frm_top #(
         .ahb_hresp        (ahb_hresp),
         .stat_request_fab (stat_request_fab),
         .stat_address_fab (stat_address_fab),
-        .stat_clear_fab   (stat_clear_fab),
-        .xfer_core_rdata  (xfer_core_rdata),
-        .stat_done_core   (stat_done_core),
-        .core_up_core     (core_up_core)
+        .stat_clear_fab      (stat_clear_fab),
+        .stat_flag_clear_fab (stat_flag_clear_fab),
+        .xfer_core_rdata     (xfer_core_rdata),
+        .xfer_core_overflow  (xfer_core_overflow),
+        .stat_done_core      (stat_done_core),
+        .core_up_core        (core_up_core)
     );
 
     // -----------------------------------------------------------------------

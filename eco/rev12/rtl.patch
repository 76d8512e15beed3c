diff --git a/rtl/frm_ahb.sv b/rtl/frm_ahb.sv
index 9a2d303..3f5f8e6 100644
--- a/rtl/frm_ahb.sv
+++ b/rtl/frm_ahb.sv
@@ -29,7 +29,7 @@ module frm_ahb #(
     input  logic        core_up_core
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h46524D02;
+    localparam logic [31:0] ID_VALUE = 32'h46524D03;
 
     // -----------------------------------------------------------------------
     // Address phase decode
@@ -61,15 +61,25 @@ module frm_ahb #(
     assign is_counter         = is_block_counter | is_channel_counter;
     assign is_control         = (word_address == 10'd2);
 
+    // Unmapped words, the sets above STAT_CHANNELS among them, and writes to
+    // any word but CONTROL end in ERROR and set the access error flag.
+    logic is_unmapped;
+    logic is_illegal;
+
+    assign is_unmapped = is_core_register & ~is_counter;
+    assign is_illegal  = is_unmapped | (ahb_hwrite & ~is_control);
+
     // The phased copy of the overflow flag stops in a core reset, so STATUS
-    // bit 1 reads 0 until the core is up again.
+    // bit 1 reads 0 until the core is up again. The access error flag is
+    // the slave's own and reads through a core reset.
+    logic        access_error;
     logic [31:0] direct_value;
 
     always_comb begin
         case (word_address)
             10'd0:   direct_value = ID_VALUE;
             10'd1:   direct_value = 32'(STAT_CHANNELS);
-            10'd3:   direct_value = {30'd0, xfer_core_overflow & core_available, core_available};
+            10'd3:   direct_value = {29'd0, access_error, xfer_core_overflow & core_available, core_available};
             default: direct_value = 32'd0;
         endcase
     end
@@ -178,7 +188,7 @@ module frm_ahb #(
                     read_data      <= '0;
                     state          <= STATE_READY;
                     if (address_phase) begin
-                        if (is_core_register && core_reset_fab) begin
+                        if (is_illegal || (is_core_register && core_reset_fab)) begin
                             state          <= STATE_ERROR_FIRST;
                             ready_register <= 1'b0;
                             error_register <= 1'b1;
@@ -206,6 +216,27 @@ module frm_ahb #(
         end
     end
 
+    // -----------------------------------------------------------------------
+    // Access error flag
+    // -----------------------------------------------------------------------
+
+    // The fab reset clears the flag through its data input, because the
+    // spare flop that holds it in the layout has no reset pin. An illegal
+    // access at the edge of a clear leaves it set.
+    logic access_error_set;
+    logic access_error_clear;
+
+    assign access_error_set   = bus_free & address_phase & is_illegal;
+    assign access_error_clear = control_write & ahb_hwdata[2];
+
+    always_ff @(posedge clk_fab) begin
+        if (fab_reset) begin
+            access_error <= 1'b0;
+        end else begin
+            access_error <= access_error_set | (access_error & ~access_error_clear);
+        end
+    end
+
     // -----------------------------------------------------------------------
     // Outputs
     // -----------------------------------------------------------------------

diff --git a/design.json b/design.json
index 30cdc16..56fb485 100644
--- a/design.json
+++ b/design.json
@@ -62,14 +62,14 @@
       "+test=mixed",
       "+test=errors",
       "+test=runts",
-      "+test=overflow",
+      "+test=overflow,overflow_next_start,overflow_next_start_full,overflow_next_cycle_full",
       "+test=ready",
-      "+test=core_reset,access_core_reset,access_both_resets",
+      "+test=core_reset,access_core_reset,access_both_resets,access_both_resets_wait,access_both_resets_held",
       "+test=fab_reset,access_fab_reset",
       "+test=registers,access_classes,access_timing",
       "+test=channels",
       "+test=random,access_random",
-      "+test=xcheck,access_shift"
+      "+test=xcheck,access_shift,shift_after_traffic"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/frm_tb.sv b/tb/frm_tb.sv
index 696986c..84edeb0 100644
--- a/tb/frm_tb.sv
+++ b/tb/frm_tb.sv
@@ -64,14 +64,22 @@ module frm_tb;
   logic [15:0]   scan_in;
   logic [15:0]   scan_out;
   logic          foreign_wait;
+  logic          foreign_phase;
 
-  // Bus ready of this slave, held low at times by another slave's data phase
-  assign ahb_hready = ahb_hreadyout && !foreign_wait;
+  // Bus ready of this slave, held low at times by another slave's data
+  // phase. While foreign_phase marks the data phase as another slave's, and
+  // in the bus reset, the ready is that slave's alone.
+  assign ahb_hready = (ahb_hreadyout || foreign_phase) && !foreign_wait;
+
+  // The tester holds both functional clocks low in shift. They stop after a
+  // falling clk_fab edge, so they start again in their 2:1 phase.
+  bit functional_clocks_held;
 
   initial begin
     period_ns = 1.0;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.0;
+    functional_clocks_held = 0;
     clk_core = 1'b0;
     clk_fab  = 1'b0;
     forever begin
@@ -80,6 +88,8 @@ module frm_tb;
       clk_fab  = ~clk_fab;
       #(period_ns / 2.0);
       clk_core = 1'b0;
+      if (!clk_fab)
+        wait (!functional_clocks_held);
     end
   end
 
@@ -195,6 +205,7 @@ module frm_tb;
     .ahb_hmastlock (ahb_hmastlock),
     .ahb_hwdata    (ahb_hwdata),
     .foreign_wait  (foreign_wait),
+    .foreign_phase (foreign_phase),
     .ahb_hready    (ahb_hready),
     .ahb_hrdata    (ahb_hrdata),
     .ahb_hresp     (ahb_hresp)
@@ -557,18 +568,20 @@ module frm_tb;
   endtask
 
   // Outputs are judged only once the reset has acted, since gate-level runs start
-  // from random states
+  // from random states. The bus is in its own reset for as long as the block.
   task automatic power_up();
-    rst_core_n = 1'b0;
-    rst_fab_n  = 1'b0;
+    rst_core_n          = 1'b0;
+    rst_fab_n           = 1'b0;
+    u_ahb.foreign_phase = 1'b1;
     repeat (10)
       @(posedge clk_fab);
     u_checkers.defined = 1;
     repeat (2)
       @(posedge clk_fab);
     @(negedge clk_core);
-    rst_core_n = 1'b1;
-    rst_fab_n  = 1'b1;
+    rst_core_n          = 1'b1;
+    rst_fab_n           = 1'b1;
+    u_ahb.foreign_phase = 1'b0;
     repeat (4)
       @(posedge clk_fab);
     if (fab_valid !== '0 || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || scan_out !== '0)
@@ -1373,6 +1386,136 @@ module frm_tb;
     check_counters("clear of both");
   endtask
 
+  // -------------------------------------------------------------------------
+  // Overflow with the next packet starting in the input cycle of its end
+  // -------------------------------------------------------------------------
+
+  // The removed packet frees its words, so a packet that starts behind its
+  // end is stored from the removed packet's first segment when it fits
+  // there, and the next packet follows it.
+  task automatic check_next_packets(input int unsigned removed, input int unsigned next, input int unsigned after,
+                                    input int next_segment, input int after_segment, input string where);
+    if (u_scoreboard.delivery_index.exists(removed))
+      fail($sformatf("%s: packet %0d, which found the buffer full, was delivered", where, removed));
+    if (!u_scoreboard.delivery_index.exists(next)) begin
+      fail($sformatf("%s: packet %0d, which fits behind the removed packet, was not delivered", where, next));
+    end else if (u_scoreboard.first_segment[next] != next_segment) begin
+      fail($sformatf("%s: packet %0d delivered from segment %0d, expected segment %0d", where, next,
+                     u_scoreboard.first_segment[next], next_segment));
+    end
+    if (!u_scoreboard.delivery_index.exists(after)) begin
+      fail($sformatf("%s: packet %0d was not delivered", where, after));
+    end else begin
+      if (u_scoreboard.delivery_index.exists(next) &&
+          u_scoreboard.delivery_index[after] != u_scoreboard.delivery_index[next] + 1)
+        fail($sformatf("%s: packet %0d not delivered right after packet %0d", where, after, next));
+      if (u_scoreboard.first_segment[after] != after_segment)
+        fail($sformatf("%s: packet %0d delivered from segment %0d, expected segment %0d", where, after,
+                       u_scoreboard.first_segment[after], after_segment));
+    end
+  endtask
+
+  // A fills the buffer from segment 0 and needs its own first word again
+  // for its last block, in lane 1 of the input cycle that holds the SOP of
+  // B in lane 2. B's 40 blocks put C at segment 8.
+  task automatic test_overflow_next_start();
+    int unsigned removed;
+    int unsigned next;
+    int unsigned after;
+    string       where;
+
+    where      = "overflow at the end of a packet that fills the buffer, next SOP in its input cycle";
+    ready_mode = READY_HIGH;
+    repeat (4)
+      @(posedge clk_fab);
+    if (u_driver.busy() || u_driver.lane_of_next() != 0 || u_scoreboard.write_segment != 0)
+      fail("bench fault: the input is not idle at segment 0 before the packets");
+    removed = send(8'd1, 8 * 4097, FATE_GOOD, MAY_OVERFLOW);
+    next    = send(8'd2, 8 * 40);
+    after   = send(8'd3, 8 * 24);
+    finish_stream();
+    drain(where);
+    expect_register(REG_OVERFLOW_DROPS, 32'd1, {where, ": OVERFLOW_DROPS"});
+    check_next_packets(removed, next, after, 0, 8, where);
+    check_counters(where);
+  endtask
+
+  // One-word packets with fab_ready low until the first is counted in
+  // OVERFLOW_DROPS, so the writer waits at segment 0 of the word that the
+  // reader frees next. Two words are then taken at the output.
+  task automatic fill_two_words_free(input string where);
+    logic [31:0] drops;
+    int unsigned delivered_before;
+
+    ready_mode = READY_LOW;
+    repeat (4)
+      @(posedge clk_fab);
+    for (int i = 0; i < 250; i++)
+      void'(send(8'd1, 128));
+    drops = 0;
+    for (int i = 0; i < 20 && drops == 0; i++) begin
+      void'(send(8'd1, 128, FATE_GOOD, MAY_OVERFLOW));
+      finish_stream();
+      wait_sent();
+      repeat (16)
+        @(posedge clk_core);
+      reg_read(REG_OVERFLOW_DROPS, drops);
+    end
+    if (drops != 1)
+      fail($sformatf("bench fault: %s: OVERFLOW_DROPS reads %0d after the fill, expected 1", where, drops));
+
+    delivered_before = u_scoreboard.delivered;
+    before_fab_edge();
+    ready_mode = READY_HIGH;
+    @(posedge clk_fab);
+    @(posedge clk_fab);
+    @(negedge clk_core);
+    ready_mode = READY_LOW;
+    repeat (16)
+      @(posedge clk_fab);
+    if (u_scoreboard.delivered != delivered_before + 2)
+      fail($sformatf("bench fault: %s: %0d words taken, expected 2", where, u_scoreboard.delivered - delivered_before));
+  endtask
+
+  // With two words free A's 33rd block, in lane 1 of its last input cycle,
+  // needs a third. B's SOP follows A's EOP in lane 2 of that cycle, or in
+  // lane 2 of the next one. B's 20 blocks fit in the two words that A's
+  // removal frees, and put C at segment 4.
+  task automatic overflow_next_start_full(input bit next_cycle);
+    int unsigned removed;
+    int unsigned next;
+    int unsigned after;
+    string       where;
+
+    where = $sformatf("overflow with two words free, next SOP in %s input cycle", next_cycle ? "the next" : "its");
+    fill_two_words_free(where);
+    if (u_driver.busy() || u_driver.lane_of_next() != 0)
+      fail("bench fault: the input is not idle before the packets");
+    removed = send(8'd1, 8 * 33, FATE_GOOD, MAY_OVERFLOW);
+    if (next_cycle) begin
+      u_driver.close_packet();
+      u_driver.align(2);
+    end
+    next  = send(8'd2, 8 * 20);
+    after = send(8'd3, 8 * 8);
+    finish_stream();
+    wait_sent();
+    repeat (32)
+      @(posedge clk_core);
+    expect_register(REG_OVERFLOW_DROPS, 32'd2, {where, ": OVERFLOW_DROPS"});
+    drain(where);
+    check_next_packets(removed, next, after, 0, 4, where);
+    check_counters(where);
+  endtask
+
+  task automatic test_overflow_next_start_full();
+    overflow_next_start_full(0);
+  endtask
+
+  task automatic test_overflow_next_cycle_full();
+    overflow_next_start_full(1);
+  endtask
+
   // -------------------------------------------------------------------------
   // ready: fab_ready patterns on a full buffer and on a stream
   // -------------------------------------------------------------------------
@@ -2988,13 +3131,6 @@ module frm_tb;
   // access_both_resets: both resets, and a caught transfer they overlap
   // -------------------------------------------------------------------------
 
-  function automatic void check_no_data(ref step_t list[$], input string where);
-    foreach (list[i])
-      if (list[i].cycles != 1 || list[i].last_resp !== 1'b0 || (!list[i].write && list[i].last_rdata !== '0))
-        fail($sformatf("%s: %0d cycles, %s, hrdata %h, expected OKAY with no data", step_name(list[i], where),
-                       list[i].cycles, list[i].last_resp ? "ERROR" : "OKAY", list[i].last_rdata));
-  endfunction
-
   task automatic both_traffic();
     ready_mode = READY_HIGH;
     for (int i = 0; i < 60; i++)
@@ -3004,39 +3140,48 @@ module frm_tb;
       @(posedge clk_core);
   endtask
 
+  // A transfer that waits through both resets ends with a two-cycle ERROR
+  // and no data in the first two clk_fab cycles after the fab reset ends,
+  // so at H + 3 for a pin first sampled high at H. hresp stays low while it
+  // waits, and the transfer behind it takes its address phase at the end.
+  function automatic void check_held(ref step_t list[$], input longint high_edge, input string where);
+    longint end_edge;
+    string  name;
+
+    end_edge = fab_edge_at(list[0].end_time);
+    name     = step_name(list[0], where);
+    if (list[0].last_resp !== 1'b1 || list[0].before_ready !== 1'b0 || list[0].before_resp !== 1'b1)
+      fail($sformatf("%s: ends with hresp %b after hreadyout %b hresp %b, expected a two-cycle ERROR", name,
+                     list[0].last_resp, list[0].before_ready, list[0].before_resp));
+    else if (list[0].before_rdata !== '0 || list[0].last_rdata !== '0)
+      fail($sformatf("%s: ERROR with hrdata %h then %h, expected 0", name, list[0].before_rdata, list[0].last_rdata));
+    if (list[0].cycles > 2 && list[0].first_resp !== 1'b0)
+      fail($sformatf("%s: hresp high in the first of its %0d cycles", name, list[0].cycles));
+    if (end_edge != high_edge + 3)
+      fail($sformatf("%s: ended at clk_fab edge %0d, H is %0d, expected H + 3", name, end_edge, high_edge));
+    if (list.size() > 1 && phase_of(list[1]) != end_edge)
+      fail($sformatf("%s: next address phase at clk_fab edge %0d, the ERROR ended at %0d", name, phase_of(list[1]),
+                     end_edge));
+  endfunction
+
   // The fab reset released at H with the core reset held: the read at H + 1
-  // still sees both resets and returns no data, the one at H + 2 is the
-  // first with the core reset alone and shows the flag clear
+  // still sees both resets, so it ends with ERROR at H + 3, and the one
+  // behind it is the first with the core reset alone
   function automatic void both_release_reads(ref step_t list[$], input longint high_edge, input string where);
-    if (phase_of(list[0]) != high_edge + 1 || list[0].last_rdata !== '0 || phase_of(list[1]) != high_edge + 2)
-      fail($sformatf("%s: reads after the fab reset at clk_fab edges %0d and %0d, the first returns %h, H is %0d",
-                     where, phase_of(list[0]), phase_of(list[1]), list[0].last_rdata, high_edge));
+    if (phase_of(list[0]) != high_edge + 1)
+      fail($sformatf("bench fault: %s: first read at clk_fab edge %0d, H is %0d", where, phase_of(list[0]),
+                     high_edge));
+    check_held(list, high_edge, where);
   endfunction
 
-  // The fab reset first released in even rounds, the core reset in odd ones
-  task automatic release_both(input int round, input string where);
-    step_t  list[$];
-    longint high_edge;
+  // The fab reset released first in even rounds, the core reset in odd ones
+  task automatic release_first(input int round, output longint high_edge);
     if (round % 2 == 0) begin
       before_fab_edge();
       rst_fab_n       = 1'b1;
       high_edge       = next_fab_edge();
       port_core_first = 0;
       port_core_last  = high_edge + 1000;
-      access_restart(0);
-      list = '{read_step(REG_STATUS), read_step(REG_STATUS), read_step(12'h0FC), read_step(REG_STATUS),
-               read_step(REG_CRC_ERRORS)};
-      run_steps(list, {where, ", core reset alone after the fab reset"});
-      both_release_reads(list, high_edge, where);
-      repeat (4)
-        @(posedge clk_fab);
-      before_fab_edge();
-      rst_core_n     = 1'b1;
-      high_edge      = next_fab_edge();
-      port_core_last = high_edge + 1;
-      list = '{read_step(REG_STATUS), read_step(REG_STATUS), write_step(REG_CONTROL, CONTROL_CLEAR_ACCESS_ERROR),
-               read_step(REG_STATUS), read_step(REG_STATUS)};
-      run_steps(list, {where, ", after both"});
     end else begin
       before_fab_edge();
       rst_core_n = 1'b1;
@@ -3046,17 +3191,91 @@ module frm_tb;
       rst_fab_n = 1'b1;
       high_edge = next_fab_edge();
       no_core_reset();
-      access_restart(0);
-      list = '{read_step(REG_STATUS), write_step(REG_ID, clearing_data()), read_step(REG_STATUS),
+    end
+  endtask
+
+  // The transfer at the head of the list waits through both resets while
+  // they are released in the round's order, and the transfers behind it
+  // follow at once. Another slave's data phase may hold the bus for the
+  // first foreign edges after the call, and with core_at above 0 the core
+  // reset is asserted in the cycle after edge core_at. A test that places
+  // the address phase gives its edge in taken_at.
+  task automatic held_through_both(input int round, ref step_t list[$], input int foreign, input int core_at,
+                                   input longint taken_at, input string where);
+    longint high_edge;
+    string  after;
+
+    if (round % 2 == 0) begin
+      list  = {list, read_step(REG_STATUS), read_step(12'h0FC), read_step(REG_STATUS), read_step(REG_CRC_ERRORS)};
+      after = {where, ", core reset alone after the fab reset"};
+    end else begin
+      list  = {list, read_step(REG_STATUS), write_step(REG_ID, clearing_data()), read_step(REG_STATUS),
                write_step(REG_CONTROL, CONTROL_CLEAR_ACCESS_ERROR), read_step(REG_STATUS)};
+      after = {where, ", after both"};
+    end
+    if (foreign > 0) begin
+      u_ahb.foreign_phase = 1'b1;
+      u_ahb.foreign_wait  = 1'b1;
+    end
+    fork
+      u_ahb.steps(list);
+      if (foreign > 0) begin
+        repeat (foreign)
+          @(posedge clk_fab);
+        #(0.01ns);
+        u_ahb.foreign_wait = 1'b0;
+        @(posedge clk_fab);
+        #(0.01ns);
+        u_ahb.foreign_phase = 1'b0;
+      end
+      begin
+        if (core_at > 0) begin
+          repeat (core_at)
+            @(posedge clk_fab);
+          @(negedge clk_core);
+          rst_core_n = 1'b0;
+        end
+        repeat (10)
+          @(posedge clk_fab);
+        release_first(round, high_edge);
+      end
+    join
+    if (taken_at >= 0 && phase_of(list[0]) != taken_at)
+      fail($sformatf("bench fault: %s: address phase at clk_fab edge %0d, expected %0d", where, phase_of(list[0]),
+                     taken_at));
+    check_held(list, high_edge, where);
+    access_restart(0);
+    list.delete(0);
+    check_steps(list, after);
+
+    if (round % 2 == 0) begin
+      repeat (4)
+        @(posedge clk_fab);
+      before_fab_edge();
+      rst_core_n     = 1'b1;
+      port_core_last = next_fab_edge() + 1;
+      list = '{read_step(REG_STATUS), read_step(REG_STATUS), write_step(REG_CONTROL, CONTROL_CLEAR_ACCESS_ERROR),
+               read_step(REG_STATUS), read_step(REG_STATUS)};
       run_steps(list, {where, ", after both"});
-      if (phase_of(list[0]) != high_edge + 2 || list[0].last_rdata[2] !== 1'b0)
-        fail($sformatf("%s: first read at clk_fab edge %0d, H is %0d, returns %h", where, phase_of(list[0]), high_edge,
-                       list[0].last_rdata));
     end
     no_core_reset();
   endtask
 
+  // Every class of access, one in each round
+  function automatic step_t both_access(input int round);
+    case (round % 9)
+      0:       return write_step(REG_ID, clearing_data());
+      1:       return read_step(12'h024);
+      2:       return read_step(REG_ID);
+      3:       return read_step(REG_CRC_ERRORS);
+      4:       return read_step(REG_STATUS);
+      5:       return write_step(REG_CONTROL, 32'h7);
+      6:       return write_step(channel_register(2, SET_PKTS), 32'h7);
+      7:       return read_step(12'hFFC);
+      default: return read_step(channel_register(1, SET_BYTES_LO));
+    endcase
+  endfunction
+
   task automatic both_resets_access(input int round);
     step_t list[$];
     string where;
@@ -3082,65 +3301,41 @@ module frm_tb;
     repeat (8)
       @(posedge clk_fab);
     if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
-      fail($sformatf("%s: hreadyout %b hresp %b with both resets", where, ahb_hreadyout, ahb_hresp));
+      fail($sformatf("%s: hreadyout %b hresp %b with both resets and no transfer", where, ahb_hreadyout, ahb_hresp));
 
-    // Every access ends with OKAY and no data, and changes nothing
-    list = '{write_step(REG_ID, clearing_data()), read_step(12'h024), read_step(REG_ID), read_step(REG_CRC_ERRORS),
-             read_step(REG_STATUS), write_step(REG_CONTROL, 32'h7), write_step(channel_register(2, SET_PKTS), 32'h7),
-             read_step(12'hFFC), read_step(REG_STATUS)};
-    u_ahb.steps(list);
-    check_no_data(list, where);
-    release_both(round, where);
+    // The access waits for the end of the fab reset, ends with ERROR and
+    // changes nothing
+    list = '{both_access(round)};
+    held_through_both(round, list, 0, 0, -1, where);
     end_fab_window();
     drain(where);
     check_counters(where);
   endtask
 
-  // An illegal access caught by a fab reset, which a core reset then
-  // overlaps, ends with OKAY and no data once both are seen, and the flag
-  // is 0
+  // A transfer caught by a fab reset, which a core reset then overlaps,
+  // waits through both and ends with ERROR after the fab reset, and the
+  // flag is 0
   task automatic caught_then_overlapped(input int round);
     step_t  list[$];
     longint low_edge;
-    longint core_edge;
-    longint end_edge;
     string  where;
 
-    where = $sformatf("illegal access caught by a fab reset, then a core reset, round %0d", round);
+    where = $sformatf("transfer caught by a fab reset, then a core reset, round %0d", round);
     both_traffic();
     list = '{round % 2 ? write_step(REG_STATUS, clearing_data()) : write_step(REG_CONTROL, CONTROL_CLEAR_ACCESS_ERROR),
              read_step(REG_STATUS)};
     run_steps(list, {where, ", before"});
 
-    list = '{round % 2 ? read_step(12'h0A0) : write_step(channel_register(3, SET_ERRS), clearing_data()),
-             read_step(REG_STATUS), read_step(REG_ID)};
+    case (round % 4)
+      0:       list = '{write_step(channel_register(3, SET_ERRS), clearing_data())};
+      1:       list = '{read_step(12'h0A0)};
+      2:       list = '{read_step(REG_ID)};
+      default: list = '{read_step(REG_RUNT_DROPS)};
+    endcase
     before_fab_edge();
     assert_fab_reset(1);
     low_edge = next_fab_edge();
-    fork
-      u_ahb.steps(list);
-      begin
-        repeat (6)
-          @(posedge clk_fab);
-        @(negedge clk_core);
-        rst_core_n = 1'b0;
-        core_edge  = next_fab_edge();
-      end
-    join
-    end_edge = fab_edge_at(list[0].end_time);
-    if (phase_of(list[0]) != low_edge + 1)
-      fail($sformatf("bench fault: %s: address phase at clk_fab edge %0d, L is %0d", where, phase_of(list[0]), low_edge));
-    if (list[0].last_resp !== 1'b0 || (!list[0].write && list[0].last_rdata !== '0))
-      fail($sformatf("%s: ends %s with hrdata %h, expected OKAY with no data", where,
-                     list[0].last_resp ? "ERROR" : "OKAY", list[0].last_rdata));
-    if (end_edge < core_edge + 2)
-      fail($sformatf("%s: ended at clk_fab edge %0d, before both resets are seen (core reset sampled at %0d)",
-                     where, end_edge, core_edge));
-    list.delete(0);
-    check_no_data(list, where);
-    repeat (4)
-      @(posedge clk_fab);
-    release_both(round, where);
+    held_through_both(round, list, 0, 6, low_edge + 1, where);
     end_fab_window();
     drain(where);
     check_counters(where);
@@ -3149,7 +3344,7 @@ module frm_tb;
   task automatic test_access_both_resets();
     fab_reset_limit = 10;
     access_restart(0);
-    for (int round = 0; round < 6; round++)
+    for (int round = 0; round < 9; round++)
       both_resets_access(round);
     for (int round = 0; round < 4; round++)
       caught_then_overlapped(round);
@@ -3157,6 +3352,91 @@ module frm_tb;
       fail("no access checked while both resets were seen");
   endtask
 
+  // -------------------------------------------------------------------------
+  // access_both_resets_wait: a transfer taken in a fab reset, then a core reset
+  // -------------------------------------------------------------------------
+
+  // Another slave's data phase holds the bus from the fab reset to L + 7,
+  // so this slave takes the address phase at L + 7 while the fab reset
+  // holds ahb_hreadyout low. rst_core_n falls in the next cycle and reaches
+  // the register port at L + 10, while the transfer waits.
+  task automatic taken_in_fab_reset(input int round);
+    step_t  list[$];
+    step_t  held;
+    longint low_edge;
+    string  where;
+
+    where = $sformatf("transfer taken in a fab reset that a core reset overlaps, round %0d", round);
+    both_traffic();
+    list = '{write_step(12'h040, clearing_data()), read_step(REG_STATUS)};
+    run_steps(list, {where, ", before"});
+
+    case (round)
+      0, 1:    held = read_step(REG_ID);
+      2:       held = read_step(channel_register(0, SET_PKTS));
+      default: held = write_step(REG_ID, clearing_data());
+    endcase
+    list = '{held};
+    before_fab_edge();
+    assert_fab_reset(1);
+    low_edge = next_fab_edge();
+    held_through_both(round, list, 7, 8, low_edge + 7, where);
+    end_fab_window();
+    drain(where);
+    check_counters(where);
+  endtask
+
+  task automatic test_access_both_resets_wait();
+    fab_reset_limit = 10;
+    access_restart(0);
+    for (int round = 0; round < 4; round++)
+      taken_in_fab_reset(round);
+  endtask
+
+  // -------------------------------------------------------------------------
+  // access_both_resets_held: transfers taken while both resets are held
+  // -------------------------------------------------------------------------
+
+  // The ID read, the CONTROL write and the counter read each wait for the
+  // end of the fab reset, whichever reset is released first
+  task automatic held_in_both(input int round);
+    step_t list[$];
+    string where;
+
+    where = $sformatf("transfer taken while both resets are held, round %0d", round);
+    both_traffic();
+    list = '{write_step(12'h040, clearing_data()), read_step(REG_STATUS)};
+    run_steps(list, {where, ", before"});
+
+    before_fab_edge();
+    assert_fab_reset(1);
+    rst_core_n = 1'b0;
+    repeat (12)
+      @(posedge clk_fab);
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+      fail($sformatf("%s: hreadyout %b hresp %b with both resets and no transfer", where, ahb_hreadyout, ahb_hresp));
+
+    case (round % 3)
+      0:       list = '{read_step(REG_ID)};
+      1:       list = '{write_step(REG_CONTROL, 32'h7)};
+      default: list = '{read_step(REG_CHANNEL_BASE)};
+    endcase
+    held_through_both(round / 3, list, 0, 0, -1, where);
+    end_fab_window();
+    drain(where);
+    check_counters(where);
+  endtask
+
+  task automatic test_access_both_resets_held();
+    fab_reset_limit = 10;
+    access_restart(0);
+    for (int round = 0; round < 6; round++)
+      held_in_both(round);
+    if (u_access.both_checked < 6)
+      fail($sformatf("the access checker judged %0d transfers taken while both resets were seen, expected 6",
+                     u_access.both_checked));
+  endtask
+
   // -------------------------------------------------------------------------
   // access_shift: shift mode, then a fab reset gives the flag its meaning
   // -------------------------------------------------------------------------
@@ -3192,25 +3472,30 @@ module frm_tb;
     @(negedge scan_clk);
     test_mode = 1'b0;
 
-    // Both resets as at power-up, then the fab reset released first. The
-    // core reset starts a new CRC span, so the driver's span starts again.
-    rst_core_n = 1'b0;
-    rst_fab_n  = 1'b0;
+    // Both resets as at power-up, with the bus in its own reset, then the
+    // fab reset released first. The core reset starts a new CRC span, so
+    // the driver's span starts again.
+    rst_core_n          = 1'b0;
+    rst_fab_n           = 1'b0;
+    u_ahb.foreign_phase = 1'b1;
     u_driver.flush();
     repeat (10)
       @(posedge clk_fab);
     u_checkers.armed = 1;
     u_access.armed   = 1;
     before_fab_edge();
-    rst_fab_n       = 1'b1;
+    u_ahb.foreign_phase = 1'b0;
+    rst_fab_n           = 1'b1;
     high_edge       = next_fab_edge();
     port_core_first = 0;
     port_core_last  = high_edge + 1000;
     access_restart(0);
     list = '{read_step(REG_STATUS), read_step(REG_STATUS), write_step(REG_CONFIG, clearing_data()),
              read_step(REG_STATUS)};
-    run_steps(list, "after shift mode and a fab reset");
+    u_ahb.steps(list);
     both_release_reads(list, high_edge, "after shift mode and a fab reset");
+    list.delete(0);
+    check_steps(list, "after shift mode and a fab reset");
     repeat (4)
       @(posedge clk_fab);
     before_fab_edge();
@@ -3225,6 +3510,61 @@ module frm_tb;
     counter_traffic("after shift mode");
   endtask
 
+  // -------------------------------------------------------------------------
+  // shift_after_traffic: shift mode entered from full traffic
+  // -------------------------------------------------------------------------
+
+  localparam int SHIFT_TRAFFIC_CYCLES = 1500;
+  localparam int SHIFT_CYCLES         = 200;
+
+  // Every assertion of the design must hold or rest in shift mode, and a
+  // failed one fails the run. The bench checks are clocked by the functional
+  // clocks, which are held low, and stay armed through the shift.
+  task automatic test_shift_after_traffic();
+    // Full load, with fab_ready at random so that the buffer may overflow
+    ready_percent = 50;
+    ready_mode    = READY_RANDOM;
+    while (u_driver.lanes.size() < 8 * (SHIFT_TRAFFIC_CYCLES + 100))
+      void'(send(any_channel(), random_length(2000), FATE_GOOD, MAY_OVERFLOW, random_burst()));
+    repeat (SHIFT_TRAFFIC_CYCLES)
+      @(posedge clk_core);
+    if (!u_driver.busy())
+      fail("bench fault: the input stream ended before shift mode");
+
+    // Shift mode
+    @(negedge clk_fab);
+    functional_clocks_held = 1;
+    @(negedge clk_core);
+    @(negedge scan_clk);
+    test_mode = 1'b1;
+    #2ns;
+    scan_en = 1'b1;
+    repeat (SHIFT_CYCLES) begin
+      scan_in = 16'($urandom);
+      @(negedge scan_clk);
+    end
+    $display("note: %0d scan_clk cycles shifted after %0d clk_core cycles of traffic", SHIFT_CYCLES,
+             SHIFT_TRAFFIC_CYCLES);
+
+    // The outputs hold shift data until the resets act, so the output checks
+    // rest and the fabric takes no word. Both resets then leave the block as
+    // at power-up for the next test.
+    scan_en          = 1'b0;
+    scan_in          = '0;
+    u_checkers.armed = 0;
+    u_access.armed   = 0;
+    ready_mode       = READY_LOW;
+    fab_ready        = 1'b0;
+    rst_core_n       = 1'b0;
+    rst_fab_n        = 1'b0;
+    u_driver.flush();
+    @(negedge scan_clk);
+    test_mode              = 1'b0;
+    functional_clocks_held = 0;
+    repeat (10)
+      @(posedge clk_fab);
+  endtask
+
   // -------------------------------------------------------------------------
   // access_random: random transfers through traffic and resets
   // -------------------------------------------------------------------------
@@ -3278,7 +3618,10 @@ module frm_tb;
     end
   endtask
 
-  // Traffic with no reset, a core reset, a fab reset, or both resets
+  // Traffic with no reset, a core reset, a fab reset, or both resets. A
+  // transfer caught by a fab reset holds the bus until its release, so
+  // transfers are taken while both resets are seen mostly when the core
+  // reset comes first (kind 4).
   task automatic random_episode(input int kind);
     int hold;
     hold = $urandom_range(8, 20);
@@ -3320,11 +3663,19 @@ module frm_tb;
       default: begin
         both_traffic();
         before_fab_edge();
-        assert_fab_reset(1);
+        if (kind == 3)
+          assert_fab_reset(1);
+        else
+          rst_core_n = 1'b0;
         repeat ($urandom_range(0, 6))
           @(posedge clk_fab);
-        @(negedge clk_core);
-        rst_core_n = 1'b0;
+        if (kind == 3) begin
+          @(negedge clk_core);
+          rst_core_n = 1'b0;
+        end else begin
+          before_fab_edge();
+          assert_fab_reset(1);
+        end
         repeat (hold)
           @(posedge clk_fab);
         if ($urandom_range(1)) begin
@@ -3352,12 +3703,12 @@ module frm_tb;
   task automatic test_access_random();
     logic [31:0] data;
     fab_reset_limit = 10;
-    for (int round = 0; round < 16; round++) begin
+    for (int round = 0; round < 20; round++) begin
       random_running = 1;
       fork
         random_transfers();
         begin
-          random_episode(round % 4);
+          random_episode(round % 5);
           random_running = 0;
         end
       join
@@ -3442,26 +3793,32 @@ module frm_tb;
 
   task automatic run_test(input string name);
     case (name)
-      "workload":           test_workload();
-      "mixed":              test_mixed();
-      "errors":             test_errors();
-      "runts":              test_runts();
-      "overflow":           test_overflow();
-      "ready":              test_ready();
-      "core_reset":         test_core_reset();
-      "fab_reset":          test_fab_reset();
-      "registers":          test_registers();
-      "channels":           test_channels();
-      "random":             test_random();
-      "xcheck":             test_xcheck();
-      "access_classes":     test_access_classes();
-      "access_timing":      test_access_timing();
-      "access_core_reset":  test_access_core_reset();
-      "access_fab_reset":   test_access_fab_reset();
-      "access_both_resets": test_access_both_resets();
-      "access_shift":       test_access_shift();
-      "access_random":      test_access_random();
-      default:              fail($sformatf("unknown test %s", name));
+      "workload":                 test_workload();
+      "mixed":                    test_mixed();
+      "errors":                   test_errors();
+      "runts":                    test_runts();
+      "overflow":                 test_overflow();
+      "overflow_next_start":      test_overflow_next_start();
+      "overflow_next_start_full": test_overflow_next_start_full();
+      "overflow_next_cycle_full": test_overflow_next_cycle_full();
+      "ready":                    test_ready();
+      "core_reset":               test_core_reset();
+      "fab_reset":                test_fab_reset();
+      "registers":                test_registers();
+      "channels":                 test_channels();
+      "random":                   test_random();
+      "xcheck":                   test_xcheck();
+      "access_classes":           test_access_classes();
+      "access_timing":            test_access_timing();
+      "access_core_reset":        test_access_core_reset();
+      "access_fab_reset":         test_access_fab_reset();
+      "access_both_resets":       test_access_both_resets();
+      "access_both_resets_wait":  test_access_both_resets_wait();
+      "access_both_resets_held":  test_access_both_resets_held();
+      "access_shift":             test_access_shift();
+      "shift_after_traffic":      test_shift_after_traffic();
+      "access_random":            test_access_random();
+      default:                    fail($sformatf("unknown test %s", name));
     endcase
 
     $display("note: test %s ends at clk_core cycle %0d", name, core_cycle);
diff --git a/tb/frm_tb_access_checker.sv b/tb/frm_tb_access_checker.sv
index 1e03b25..e58868e 100644
--- a/tb/frm_tb_access_checker.sv
+++ b/tb/frm_tb_access_checker.sv
@@ -10,7 +10,8 @@
 // each reset from the second clk_fab edge after the first edge that samples
 // its pin low, to the first edge after the one that samples it high. Around
 // a fab reset's edges, and for a counter read whose wait states meet a core
-// reset, the order is free, so those responses are left to the tests.
+// reset, the order is free, so those responses are left to the tests. A
+// transfer taken while both resets are seen is judged at any edge.
 module frm_tb_access_checker (
   input logic        clk_fab,
   input logic        rst_core_n,
@@ -120,12 +121,15 @@ module frm_tb_access_checker (
       return;
     end
 
-    // Both resets: the slave stays in its ready state
+    // Both resets: the transfer waits for the end of the fab reset and ends
+    // with a two-cycle ERROR and no data, at the third edge after the one
+    // that first samples rst_fab_n high
     if (is_both) begin
       both_checked++;
-      if (cycles != 1 || ahb_hresp !== 1'b0 || (!write && ahb_hrdata !== '0))
-        fail($sformatf("%s while both resets are seen: %0d cycles, hresp %b, hrdata %h, expected OKAY with no data",
-                       what, cycles, ahb_hresp, ahb_hrdata));
+      if (fab_pins[4:0] != 5'b01111 || before_ready !== 1'b0 || before_resp !== 1'b1 || ahb_hresp !== 1'b1 ||
+          before_rdata !== '0 || ahb_hrdata !== '0)
+        fail($sformatf("%s with both resets: rst_fab_n %b, hreadyout %b then 1, hresp %b then %b, hrdata %h then %h",
+                       what, fab_pins[4:0], before_ready, before_resp, ahb_hresp, before_rdata, ahb_hrdata));
       return;
     end
 
@@ -190,9 +194,10 @@ module frm_tb_access_checker (
     old_flag     = flag;
     old_known    = flag_known;
 
-    if (armed && both_settled && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
-      fail($sformatf("hreadyout %b hresp %b while both resets are seen, expected the ready state",
-                     ahb_hreadyout, ahb_hresp));
+    // With both resets the slave is ready unless a transfer waits
+    if (armed && both_settled && ((!active && ahb_hreadyout !== 1'b1) || ahb_hresp !== 1'b0))
+      fail($sformatf("hreadyout %b hresp %b while both resets are seen, %s", ahb_hreadyout, ahb_hresp,
+                     active ? "expected hresp low while the transfer waits" : "expected the ready state"));
 
     // Data phase
     if (active) begin
@@ -237,8 +242,8 @@ module frm_tb_access_checker (
       illegal        = illegal_access(ahb_haddr, write, stat_channels);
       counter        = counter_word(ahb_haddr, stat_channels);
       core_seen      = !core_pins[2];
-      both_seen      = both_settled;
-      open_order     = !both_settled && fab_pins[2:0] != 3'b111;
+      both_seen      = core_seen && fab_seen;
+      open_order     = !both_seen && fab_pins[2:0] != 3'b111;
       if (counter && !write && !core_seen && core_pins[1:0] != 2'b11)
         open_order = 1;
       expected_flag  = old_flag;
diff --git a/tb/frm_tb_ahb_master.sv b/tb/frm_tb_ahb_master.sv
index 2a28067..c2418d4 100644
--- a/tb/frm_tb_ahb_master.sv
+++ b/tb/frm_tb_ahb_master.sv
@@ -16,6 +16,7 @@ module frm_tb_ahb_master (
   output logic        ahb_hmastlock,
   output logic [31:0] ahb_hwdata,
   output logic        foreign_wait,
+  output logic        foreign_phase,
   input  logic        ahb_hready,
   input  logic [31:0] ahb_hrdata,
   input  logic        ahb_hresp
@@ -50,6 +51,9 @@ module frm_tb_ahb_master (
     ahb_hmastlock = 1'b0;
     ahb_hwdata    = '0;
     foreign_wait  = 1'b0;
+    // The bus starts in its own reset, which gives the data phase to the
+    // default slave and so holds bus ready high
+    foreign_phase = 1'b1;
   end
 
   function automatic void fail(input string message);
diff --git a/tb/frm_tb_checkers.sv b/tb/frm_tb_checkers.sv
index 0ac11f7..1b37fd6 100644
--- a/tb/frm_tb_checkers.sv
+++ b/tb/frm_tb_checkers.sv
@@ -108,7 +108,7 @@ module frm_tb_checkers (
       // Held in fab reset
       if (in_reset && fab_valid != '0)
         fail($sformatf("fab_valid %h during fab reset", fab_valid));
-      // With both resets the slave is in its ready state
+      // A fab reset alone holds the bus in wait states
       if (in_reset && !near_core_reset && ahb_hreadyout)
         fail("ahb_hreadyout high during fab reset");
 
diff --git a/tb/frm_tb_scoreboard.sv b/tb/frm_tb_scoreboard.sv
index ef0f9f0..ba104b0 100644
--- a/tb/frm_tb_scoreboard.sv
+++ b/tb/frm_tb_scoreboard.sv
@@ -101,6 +101,11 @@ module frm_tb_scoreboard (
   expected_t   pending[int unsigned];
   int unsigned order[$];
 
+  // Place in the delivery order and output segment of the first block of
+  // each packet delivered whole
+  int unsigned delivery_index[int unsigned];
+  int          first_segment[int unsigned];
+
   // Packets ending while a window is open may be lost
   may_t        window_kind;
   longint      late_mark;
@@ -516,6 +521,7 @@ module frm_tb_scoreboard (
         channel_pkts[pending[id].channel]++;
         channel_bytes[pending[id].channel] += pending[id].length;
       end
+      delivery_index[id] = delivered;
       delivered++;
       pending.delete(id);
     end else begin
@@ -584,6 +590,7 @@ module frm_tb_scoreboard (
         monitor_bad     = 0;
         monitor_channel = pending[monitor_id].channel;
         monitor_length  = pending[monitor_id].length;
+        first_segment[monitor_id] = s;
         if (reject_old && monitor_id < reject_below_id)
           fail($sformatf("packet %0d from before the core reset delivered behind the held word", monitor_id));
       end

diff --git a/model/frm_model.py b/model/frm_model.py
index bff9df9..eeb64c6 100644
--- a/model/frm_model.py
+++ b/model/frm_model.py
@@ -494,8 +494,11 @@ class AccessFlag:
         order with a reset is free"""
         core = self.seen(self.core_resets, edge)
         fab = self.seen(self.fab_resets, edge)
+
+        # Taken while both resets are seen, the transfer waits for the end
+        # of the fab reset as it would in a fab reset alone
         if core and fab:
-            return "okay"
+            return "error"
         if fab:
             # The edge at which the reset acts may still take an address phase
             acting = any(edge == low + PORT_SEEN_FIRST for low, _ in self.fab_resets)
@@ -503,10 +506,12 @@ class AccessFlag:
         error = illegal_access(address, write, self.stat_channels) or (core and counter_word(address, self.stat_channels))
         waits = not error and self.counter_read(address, write)
 
-        # The second cycle of an ERROR or of a counter read falls after the
-        # edge at which a fab reset acts, so the transfer is held by it
-        if (error or waits) and self.seen(self.fab_resets, edge + 1):
-            return self.held(edge)
+        # The data phase is in progress when a fab reset takes effect, so the
+        # transfer is held by it and ends with ERROR after the release,
+        # whether or not a core reset is seen. An ERROR taken one edge
+        # earlier has driven its first cycle and ends in the next.
+        if self.seen(self.fab_resets, edge + 1):
+            return "error"
         if waits:
             later = range(edge + 2, edge + COUNTER_CYCLES + 1)
             if any(self.seen(self.fab_resets, at) or self.seen(self.core_resets, at) for at in later):
@@ -515,16 +520,14 @@ class AccessFlag:
                 return "x"
         return "error" if error else "okay"
 
-    def held(self, edge):
-        """A transfer held by a fab reset ends with ERROR after the release,
-        or with OKAY once a core reset overlaps the fab reset."""
+    def held_until(self, edge):
+        """The edge that ends a transfer taken at edge and held by a fab
+        reset at the next one, or None. Its ERROR takes the two cycles after
+        the last edge that sees the reset."""
         for low, high in self.fab_resets:
             if low + PORT_SEEN_FIRST <= edge + 1 <= high + PORT_SEEN_LAST:
-                overlap = [at for at in range(edge + 1, high + PORT_SEEN_LAST + 1) if self.seen(self.core_resets, at)]
-                if not overlap:
-                    return "error"
-                return "okay" if overlap[0] < high else "x"
-        raise ValueError(f"no fab reset holds the transfer at edge {edge}")
+                return high + PORT_SEEN_LAST + 2
+        return None
 
     def value(self, edge):
         """The flag after an edge. A set and a clear at one edge leave it set."""
@@ -552,8 +555,6 @@ class AccessFlag:
         no data or its order is free"""
         if self.response(edge, REG_STATUS, False) != "okay":
             return None
-        if self.seen(self.core_resets, edge) and self.seen(self.fab_resets, edge):
-            return False
         return self.value(edge - 1)
 
 
@@ -599,7 +600,8 @@ def access_case(text):
         flag.access(edge, address, write, data)
 
     # An ERROR takes two cycles and a counter read at least two, so the
-    # next address phase comes at A + 2 at the earliest
+    # next address phase comes at A + 2 at the earliest. A transfer held by
+    # a fab reset ends two edges after the last edge that sees the reset.
     faults = []
     free_from = None
     for number, edge, address, write, data, response, bit in accesses:
@@ -607,7 +609,9 @@ def access_case(text):
             raise CaseError(f"line {number}: address phase at edge {edge} in the data phase ahead")
         found = flag.response(edge, address, write)
         free_from = edge + (2 if found == "error" or (found == "okay" and flag.counter_read(address, write)) else 1)
-        if found in ("none", "x") or flag.seen(flag.fab_resets, edge + 1):
+        if found == "error" and flag.held_until(edge) is not None:
+            free_from = flag.held_until(edge)
+        elif found in ("none", "x") or flag.seen(flag.fab_resets, edge + 1):
             free_from = None
         if response != "x" and found != response:
             faults.append(f"line {number}: {'write' if write else 'read'} of 0x{address:03x} at edge {edge}: "
@@ -1141,13 +1145,32 @@ ACCESS_CASES = [
     ("address phase at the edge at which a fab reset acts",
      "fab_reset 20 40; write 22 0x004 0 x; read 44 0x00c okay x"),
 
-    ("both resets: OKAY with no data, flag 0",
-     "read 10 0x024 error; fab_reset 20 40; core_reset 20 50; write 25 0x000 0 okay; read 26 0x024 okay; "
-     "read 27 0x00c okay 0; read 28 0x010 okay; read 41 0x00c okay 0; read 42 0x00c okay 0; write 43 0x000 0 error; "
-     "read 45 0x00c okay 1"),
+    ("both resets: the access waits for the end of the fab reset, ERROR, flag 0",
+     "read 10 0x024 error; fab_reset 20 40; core_reset 20 50; read 25 0x000 error; read 43 0x00c okay 0; "
+     "write 44 0x000 0 error; read 46 0x00c okay 1"),
+
+    ("both resets: CONTROL write and counter read, either reset released first",
+     "fab_reset 20 40; core_reset 20 50; write 30 0x008 7 error; read 43 0x00c okay 0; "
+     "core_reset 60 90; fab_reset 62 80; read 70 0x100 error; read 83 0x00c okay 0; "
+     "core_reset 100 110; fab_reset 100 120; read 105 0x100 error; read 123 0x00c okay 0"),
+
+    ("both resets: access at the last edge that sees the fab reset",
+     "fab_reset 20 40; core_reset 20 60; read 41 0x00c error; read 43 0x00c okay 0"),
 
     ("illegal access held by a fab reset that a core reset overlaps",
-     "fab_reset 20 40; core_reset 26 60; write 21 0x0fc 0 okay; read 42 0x00c okay 0"),
+     "fab_reset 20 40; core_reset 26 60; write 21 0x0fc 0 error; read 43 0x00c okay 0"),
+
+    ("counter read held by a fab reset that a core reset overlaps, the core reset released first",
+     "fab_reset 20 40; core_reset 26 34; read 21 0x018 error; read 43 0x00c okay 0"),
+
+    ("zero-wait transfers in their data phase as a fab reset takes effect are held",
+     "fab_reset 20 40; read 21 0x000 error; read 43 0x00c okay 0; "
+     "core_reset 50 90; fab_reset 60 80; write 61 0x008 7 error; read 83 0x00c okay 0; "
+     "core_reset 100 130; fab_reset 100 120; read 101 0x00c error; read 123 0x00c okay 0"),
+
+    ("ERROR whose first cycle falls before a fab reset ends in the next cycle",
+     "fab_reset 20 40; read 20 0x024 error; read 22 0x00c x; "
+     "core_reset 50 90; fab_reset 60 80; read 60 0x010 error; read 62 0x00c error; read 83 0x00c okay 0"),
 ]
 
 
diff --git a/tests/cases/access_sequences.access b/tests/cases/access_sequences.access
index 2ac2c99..4cec0b3 100644
--- a/tests/cases/access_sequences.access
+++ b/tests/cases/access_sequences.access
@@ -101,23 +101,39 @@ fab_reset 2739 2750
 write 2752 0x00c 0x7d2d857 error
 read 2754 0x00c okay 1
 
-# Illegal access caught by a fab reset that a core reset overlaps, then the
-# fab reset released first
-write 7134 0x008 0x4 okay
-fab_reset 7138 7155
-core_reset 7144 7169
-write 7139 0x13c 0xff9353df okay
-read 7147 0x00c okay 0
-read 7148 0x000 okay
-read 7156 0x00c okay 0
-read 7157 0x00c okay 0
-read 7158 0x0fc error
-read 7160 0x00c okay 1
-read 7161 0x010 error
-read 7170 0x00c okay 1
-write 7172 0x008 0x4 okay
-read 7173 0x00c okay 1
-read 7174 0x00c okay 0
+# Both resets together, a counter write taken in them and held to the end of
+# the fab reset, which is released first
+write 7100 0x040 0x42a30827 error
+read 7102 0x00c okay 1
+fab_reset 7105 7128
+core_reset 7105 7143
+write 7118 0x120 0x7 error
+read 7131 0x00c okay 0
+read 7132 0x0fc error
+read 7134 0x00c okay 1
+read 7135 0x010 error
+read 7144 0x00c okay 1
+read 7145 0x00c okay 1
+write 7146 0x008 0x4 okay
+read 7147 0x00c okay 1
+read 7148 0x00c okay 0
+
+# Illegal access caught by a fab reset that a core reset overlaps, held to
+# the end of the fab reset, which is released first
+write 10584 0x008 0x4 okay
+read 10585 0x00c okay 0
+fab_reset 10588 10605
+core_reset 10594 10620
+write 10589 0x13c 0x2a0523f error
+read 10608 0x00c okay 0
+read 10609 0x0fc error
+read 10611 0x00c okay 1
+read 10612 0x010 error
+read 10621 0x00c okay 1
+read 10622 0x00c okay 1
+write 10623 0x008 0x4 okay
+read 10624 0x00c okay 1
+read 10625 0x00c okay 0
 
 # Transfers caught by a fab reset
 write 13051 0x008 0x4 okay
diff --git a/tests/cases/model_overflow_sop_same_cycle.txt b/tests/cases/model_overflow_sop_same_cycle.txt
index 03c2981..fed7224 100644
--- a/tests/cases/model_overflow_sop_same_cycle.txt
+++ b/tests/cases/model_overflow_sop_same_cycle.txt
@@ -3,7 +3,7 @@
 # ---------------------------------------------------------------------------
 Directed test, to be coded in the testbench. It follows the buffer model's
 rule for a packet that starts in the cycle in which the open packet
-overflows.
+overflows, which places it from the rewound packet's first segment.
 
 Stimulus
   1. Hold fab_ready low for the whole fill.
@@ -21,7 +21,9 @@ Stimulus
   6. Raise fab_ready and wait until the output is idle.
 
 Expected
-  The 63 packets on channel 1 arrive intact and in order. X is dropped
-  because it overflowed. Y is dropped whole because it started in the cycle
-  in which the buffer was full. Z arrives intact. No segment of X or Y is
-  delivered, and the buffer accepts Z at full rate once words are freed.
+  The 63 packets on channel 1 arrive intact and in order. In every run in
+  which X overflows, X is dropped and its removal frees its words, so Y is
+  stored from X's first segment (segment 504) and arrives intact. This
+  holds also in the run whose combined word is in the cycle in which X
+  overflows. Z arrives intact after Y, no segment of X is delivered, and
+  OVERFLOW_DROPS reads 1.

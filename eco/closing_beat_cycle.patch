--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,8 +15,9 @@ from pearl_model import (  # noqa: E402
     COUNTER_BASE, COUNTER_CHECK, COUNTER_DELTA, COUNTER_MARK, DISCARD, DROP, EAST, EB,
     EV_CORE_RESET, EV_COUNT_DELTA, EV_COUNT_READS, EV_CTL_RESET, EV_DROP_GAP, EV_DROP_RANDOM,
     EV_IDLE, EV_LINK, EV_MEASURE, EV_QUIET, EV_READ, EV_DROP_HOLD, EV_REGISTERS, EV_RESET_DONE,
-    EV_SEEN, EV_TX_RESET, EV_WRITE, HEADER_BYTES, RULES, RX, SHORT, SOURCE_EAST_RX,
-    SOURCE_EB_INSERT, SOURCE_WB_INSERT, SOURCE_WEST_RX, TAG_HEADER, TAG_LAST, TX, WB, WEST,
+    EV_SEEN, EV_TX_LINK, EV_TX_RESET, EV_WRITE, HEADER_BYTES, INSERT, RULES, RX, SHORT,
+    SOURCE_EAST_RX, SOURCE_EB_INSERT, SOURCE_WB_INSERT, SOURCE_WEST_RX, TAG_HEADER, TAG_LAST, TX,
+    WB, WEST,
     Barrier, Beat, Engine, LocalEvent, Record, Scenario, Wait, beat_size, compress,
     drop_records, egress_packet, header_data, make_header, mark_lost_beats, own_port,
     ring_packet, section_key, to_beats, values_to_data, width_byte)
@@ -372,7 +373,7 @@ def write_case(builder, directory):
 
     # expected tx packets
     link_barriers = [index for index, events in enumerate(scenario.barriers)
-                     if any(event[0] == EV_LINK for event in events)]
+                     if any(event[0] in (EV_LINK, EV_TX_LINK) for event in events)]
     lines = [BANNER]
     for section in sections:
         own = own_port(section.direction)
@@ -1130,6 +1131,29 @@ def fourth_entry_overflow(b):
                   seen=whole)
 
 
+def closing_after_flap(b):
+    """Each link falls for one cycle at the last of five tx beats in a row
+    and comes back. A 1-PRB section leaves first and a 3-PRB insert that
+    waited for it follows at once, so the fifth beat ends a packet. The
+    next hop still counts those beats, so the closing beat waits for the
+    5-in-8 window. The upstream hop of that port then closes its stream."""
+    for port in (EAST, WEST):
+        direction = EB if port == EAST else WB
+        b.barrier((EV_QUIET, 24, 0, 0))
+        start = b.barrier((COUNTER_MARK,))
+        b.wait(direction, start)
+        b.exact.add(b.insert(direction, 3, gap=5))
+        b.exact.add(b.send_key(1 - port, 1))
+        b.barrier((EV_TX_LINK, port, 5, 1))
+        b.barrier((EV_QUIET, 24, 0, 0))
+        index = b.barrier((COUNTER_DELTA, EB, 0, 6), (COUNTER_DELTA, WB, 0, 6)) - 1
+        expected = {(other, which): 0 for other in (EB, WB) for which in range(6)}
+        expected.update({(direction, RX): 1, (direction, INSERT): 1, (direction, TX): 2})
+        b.expected_counts.append((index, expected))
+        b.closing_beat(port)
+        both(b, 2)
+
+
 def run_links(b):
     b.barrier(b.write(WIDTH, 8 | (12 << 8)))
 
@@ -1246,6 +1270,7 @@ def run_links(b):
     parser_overflow(b)
     own_and_wrapped(b)
     fourth_entry_overflow(b)
+    closing_after_flap(b)
 
 
 def run_core_reset(b):
--- a/model/pearl_model.py
+++ b/model/pearl_model.py
@@ -313,6 +313,7 @@ EV_SEEN = 15         # key: the section has left whole by this barrier
 EV_COUNT_MARK = 16   # reads every counter as the base of later increments
 EV_COUNT_DELTA = 17  # address, increment since the mark
 EV_TX_RESET = 18     # port, beats, clk cycles: core reset at the last of tx beats in a row
+EV_TX_LINK = 19      # port, beats, clk cycles: link down at the last of tx beats in a row
 
 # Replaced by the model with the counters' values at its barrier, or with
 # their increments since the last mark
@@ -376,6 +377,9 @@ class Engine:
             if up and not self.link[port]:
                 self.parsers[port]["resync"] = True
             self.link[port] = up
+        elif kind == EV_TX_LINK:
+            self.apply((EV_LINK, event[1], 0))
+            self.apply((EV_LINK, event[1], 1))
         elif kind in (EV_CORE_RESET, EV_TX_RESET):
             for port in (WEST, EAST):
                 parser = self.parsers[port]
--- a/tb/pearlite_tb.sv
+++ b/tb/pearlite_tb.sv
@@ -48,6 +48,7 @@ module pearlite_tb;
   localparam int EV_COUNT_MARK  = 16;
   localparam int EV_COUNT_DELTA = 17;
   localparam int EV_TX_RESET    = 18;
+  localparam int EV_TX_LINK     = 19;
 
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -61,10 +62,14 @@ module pearlite_tb;
 
   // a packet cut at the egress is judged this many cycles after the link falls
   localparam int LINK_LAG        = 4;
-  localparam int CLOSING_LIMIT   = 24;
   localparam int SAFE_DROP_GAP   = 5;
   localparam int WATCHDOG_CYCLES = 60000;
 
+  // a closing beat is due this many cycles after the first cycle with
+  // link_up high or the edge that ends a core reset, unless the 5-in-8
+  // window holds it
+  localparam int CLOSING_DELAY   = 2;
+
   // latency budget, and the longest wait for a beat on the 5-in-8 pattern
   localparam int LATENCY_BUDGET = 19;
   localparam int PATTERN_WAIT   = 4;
@@ -776,10 +781,10 @@ module pearlite_tb;
 
   longint timed_reset_cycle = -1;
 
-  // The reset goes low at the falling edge inside the cycle of the last of
-  // the beats in a row, so the edge that ends that cycle is the first to
-  // sample it.
-  task automatic reset_after_tx(int port, int beats, int length, int barrier);
+  // A timed reset or link change acts at the falling edge inside the cycle
+  // of the last of the beats in a row, so the edge that ends that cycle is
+  // the first to sample it.
+  task automatic wait_tx_row(int port, int beats, int barrier, string change);
     int seen;
     int row;
     int guard;
@@ -799,18 +804,30 @@ module pearlite_tb;
       @(negedge clk);
     end
     if (row != beats) begin
-      mismatch($sformatf("barrier %0d: the first %0d beats on port %s tx, up to cycle %0d, are not in a row, so the reset case does not apply",
-                         barrier, beats, port == WEST ? "west" : "east", cycle));
+      mismatch($sformatf("barrier %0d: the first %0d beats on port %s tx, up to cycle %0d, are not in a row, so the %s case does not apply",
+                         barrier, beats, port == WEST ? "west" : "east", cycle, change));
     end else begin
-      $display("note: core reset of %0d cycles first sampled at the edge that ends cycle %0d, with beats on port %s tx in cycles %0d to %0d",
-               length, cycle, port == WEST ? "west" : "east", cycle - beats + 1, cycle);
+      $display("note: %s first sampled at the edge that ends cycle %0d, with beats on port %s tx in cycles %0d to %0d",
+               change, cycle, port == WEST ? "west" : "east", cycle - beats + 1, cycle);
     end
+  endtask
+
+  task automatic reset_after_tx(int port, int beats, int length, int barrier);
+    wait_tx_row(port, beats, barrier, $sformatf("core reset of %0d cycles", length));
     timed_reset_cycle = cycle;
     fork
       core_reset_pulse(length);
     join_none
   endtask
 
+  task automatic link_after_tx(int port, int beats, int length, int barrier);
+    wait_tx_row(port, beats, barrier, $sformatf("link down for %0d cycles", length));
+    link_up[port] = 1'b0;
+    add_window(cycle, cycle + length + 1, WINDOW_LINK);
+    repeat (length) @(negedge clk);
+    link_up[port] = 1'b1;
+  endtask
+
   task automatic ctl_reset_sequence(int length);
     logic [1:0]  write_response;
     logic [1:0]  read_response;
@@ -1023,6 +1040,7 @@ module pearlite_tb;
         drop_random_longest[a] = c;
       end
       EV_TX_RESET: reset_after_tx(a, b, c, barrier);
+      EV_TX_LINK: link_after_tx(a, b, c, barrier);
       EV_RESET_DONE: begin
         while (cycle < reset_release_cycle) @(negedge clk);
       end
@@ -1235,7 +1253,7 @@ module pearlite_tb;
   longint       link_down_edge [2];
   logic         expect_closing [2];
   logic         closing_grace [2];
-  longint       expect_since [2];
+  longint       closing_due [2];
   logic         reset_seen = 1'b0;
 
   int           seen_tx [int];
@@ -1528,7 +1546,7 @@ module pearlite_tb;
       end
       if (!reset_before && rst_n && link_up[port]) begin
         expect_closing[port] = 1'b1;
-        expect_since[port] = cycle;
+        closing_due[port] = cycle + CLOSING_DELAY;
       end
 
       // link changes as the block samples them
@@ -1544,7 +1562,7 @@ module pearlite_tb;
         link_down_edge[port] = -1;
         if (rst_n) begin
           expect_closing[port] = 1'b1;
-          expect_since[port] = cycle;
+          closing_due[port] = cycle + CLOSING_DELAY;
         end
       end
       link_seen[port] = link_up[port];
@@ -1561,10 +1579,18 @@ module pearlite_tb;
           if (tx_last[port] && tx_keep[port] == 0 && !packet_open[port]) begin
             if (tx_data[port] != 0) mismatch($sformatf("port %s tx: closing beat with data",
                                                        port == WEST ? "west" : "east"));
-            if (timed_reset_cycle >= 0 && cycle - timed_reset_cycle < CLOSING_LIMIT) begin
+            if (cycle < closing_due[port]) begin
+              mismatch($sformatf("port %s tx: closing beat in cycle %0d, before its cycle %0d",
+                                 port == WEST ? "west" : "east", cycle, closing_due[port]));
+            end
+            if (timed_reset_cycle >= 0 && cycle - timed_reset_cycle < 8) begin
               $display("note: port %s tx: closing beat in cycle %0d, %0d cycles after the first reset edge",
                        port == WEST ? "west" : "east", cycle, cycle - timed_reset_cycle);
             end
+            if (cycle > closing_due[port]) begin
+              $display("note: port %s tx: closing beat in cycle %0d, where the 5-in-8 window held it from cycle %0d",
+                       port == WEST ? "west" : "east", cycle, closing_due[port]);
+            end
             valid = 1'b0;
           end else begin
             mismatch($sformatf("port %s tx: first beat after reset or link-up is not a closing beat",
@@ -1616,9 +1642,11 @@ module pearlite_tb;
       if (link_down_edge[port] >= 0 && cycle == link_down_edge[port] + LINK_LAG && packet_open[port]) begin
         evaluate_tx(port, 1'b0);
       end
-      if (expect_closing[port] && cycle > expect_since[port] + CLOSING_LIMIT) begin
-        mismatch($sformatf("port %s tx: no closing beat within %0d cycles of reset or link-up",
-                           port == WEST ? "west" : "east", CLOSING_LIMIT));
+
+      // closing beat due and not held
+      if (expect_closing[port] && cycle >= closing_due[port] && $countones(tx_history[port][7:1]) <= 4) begin
+        mismatch($sformatf("port %s tx: no closing beat in cycle %0d, due from cycle %0d, with room in the 5-in-8 window",
+                           port == WEST ? "west" : "east", cycle, closing_due[port]));
         expect_closing[port] = 1'b0;
       end
     end
@@ -1995,7 +2023,7 @@ module pearlite_tb;
       link_down_edge[i] = -1;
       expect_closing[i] = 1'b0;
       closing_grace[i] = 1'b0;
-      expect_since[i] = 0;
+      closing_due[i] = 0;
       last_drop_sequence[i] = 0;
       previous_key[i] = 0;
       previous_alternating[i] = 1'b0;
--- a/tests/cases/links_cnt.hex
+++ b/tests/cases/links_cnt.hex
@@ -1,14 +1,14 @@
 // Generated by model/gen_cases.py from the reference model. Do not edit.
-0000008e
+00000091
 00000002
-00000003
-0000008e
+00000004
+00000092
 00000009
 0000005b
-00000046
+00000049
 00000001
-00000002
-00000046
+00000003
+0000004a
 00000004
 0000001e
-000000d9
+000000e1
--- a/tests/cases/links_ev.hex
+++ b/tests/cases/links_ev.hex
@@ -269,4 +269,46 @@
 0000000f010000500000000000000000
 0000000f010000560000000000000000
 00000000000000000000000000000000
+00000006000000180000000000000000
+00000000000000000000000000000000
+00000010000000000000000000000000
+00000000000000000000000000000000
+00000013000000010000000500000001
+00000000000000000000000000000000
+00000006000000180000000000000000
+00000000000000000000000000000000
+00000011000000400000000100000000
+00000011000000440000000000000000
+00000011000000480000000100000000
+000000110000004c0000000200000000
+00000011000000500000000000000000
+00000011000000540000000000000000
+00000011000000600000000000000000
+00000011000000640000000000000000
+00000011000000680000000000000000
+000000110000006c0000000000000000
+00000011000000700000000000000000
+00000011000000740000000000000000
+00000000000000000000000000000000
+00000006000000180000000000000000
+00000000000000000000000000000000
+00000010000000000000000000000000
+00000000000000000000000000000000
+00000013000000000000000500000001
+00000000000000000000000000000000
+00000006000000180000000000000000
+00000000000000000000000000000000
+00000011000000400000000000000000
+00000011000000440000000000000000
+00000011000000480000000000000000
+000000110000004c0000000000000000
+00000011000000500000000000000000
+00000011000000540000000000000000
+00000011000000600000000100000000
+00000011000000640000000000000000
+00000011000000680000000100000000
+000000110000006c0000000200000000
+00000011000000700000000000000000
+00000011000000740000000000000000
+00000000000000000000000000000000
 000000ff000000000000000000000000
--- a/tests/cases/links_ins_eb.hex
+++ b/tests/cases/links_ins_eb.hex
@@ -119,4 +119,9 @@
 010000000109641a4b0351f80cfccffe23074ef848fb3005ac04edfb57ffe3f96406b907da0184f8790427fd99064ffcc5fab7fb01fb81ffac
 010000000109dcc05017c8157afb54ff3510f51f420887e1b30dd60ca104e6e430f542106b1311f3bd10dc176a05ecfdf4f4c4f4b2f049e1f9
 01000000014dc165051a554425ea646743658f032e443bae607081b74c001d82afdabf53fc98c5292ad66f7ba80d763109ba20f3483ab15903
+020000005400000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
+01000000058da43a116ff8a8b9474c66927695460df254db53b358862180c078c04e0a4c67544e1fdb04000002460132c5032139cb20d30e1f
+010000000007787ec6005fffaeff870034ffc5003bff890014ffb0ff9ffff9ff990001fff2ffb8ff91ffc5ff9800760011ffacffa5ffdaff9d
+0100000000063f965100000000ffffffff0000ffffffffffffffffffff0000ffffffffffffffff0000ffff000000000000ffff000000000000
+01000000000d13ddc3150dffa53978cc2be48ff5c5ee5a3b83c990c18f07b7680356c900151835d9b282a05d8d61d917765d405e0c4a262403
 000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases/links_ins_wb.hex
+++ b/tests/cases/links_ins_wb.hex
@@ -17,4 +17,9 @@
 01000000000f0e3425000000000000ffffffff0000ffffffff0000ffffffffffffffff0000ffffffffffff0000ffff00000000ffffffff0000
 0100000000039dc1d70002fffe00020002000700030003fff8fffcfffa0004fff9fffe0006fffe0003fff8fffffffcfff9fffefffffffaffff
 01000000004e02004c0078ff93ffd5ffd6ffd2ffafffca0030ffea0070ffdbff9c005b002affd0ffc4001a004a006fffbb007a0050006b0073
+020000005900000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
+0100000005876dbba88c7908799a3d3e90e1dd0375966a2a3c788810e57a86ecdec91d4c3bf1f5ebe90300000363f13d7d039a412be54926bc
+010000000007379b151fe9e429fb7d1753e1c71b9303a6f9441d830a0c0165f630f1bff12df49915ab17b311eeeddb109deba410790d6ef8e5
+01000000000ce0227b0001fffbfffa000700010000ffffffff0000fffcfffd000100070001000400050002fffefffefffafffffffbfffcfffa
+01000000000bb485f7fc290400fc20f91dff50f976005603bc0667057cfa1b012503aa0251033d05040365fbf2fe6d053c009100d5f93202de
 000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases/links_rx_e.hex
+++ b/tests/cases/links_rx_e.hex
@@ -1037,4 +1037,23 @@
 01000500000000000f000000000000000000000000000000000000000000000000000000001e4894c4
 0200000050000000000000000000000000000000000000000000000000000000000000000000000000
 0200000051000000000000000000000000000000000000000000000000000000000000000000000000
+0200000052000000000000000000000000000000000000000000000000000000000000000000000000
+0200000053000000000000000000000000000000000000000000000000000000000000000000000000
+0200000054000000000000000000000000000000000000000000000000000000000000000000000000
+0200000055000000000000000000000000000000000000000000000000000000000000000000000000
+0200000056000000000000000000000000000000000000000000000000000000000000000000000000
+0100030000000000000000000000000000000000000000000000000000000000000000000000000000
+0100020000ffffffff372f8dd4b5d310295d9db306c937fe0857000001d2815aea023ffa8d941533b4
+0100000000ffffffffee4048da19b570a7b7c34a3bac9cb4963c5d51600c4908dc96977e48c6e8544c
+01000100000000000300000000000000000000000000000000000000000000000000000000000016a4
+0200000057000000000000000000000000000000000000000000000000000000000000000000000000
+0200000058000000000000000000000000000000000000000000000000000000000000000000000000
+0100020000ffffffffd4bc6041465609d560065ee53cf49604580000014b816e4e01f13257f81eb1b9
+0100010000000001ff0000000000000000000000000000000000000000000000e76c58626847c2954a
+0200000059000000000000000000000000000000000000000000000000000000000000000000000000
+020000005a000000000000000000000000000000000000000000000000000000000000000000000000
+020000005b000000000000000000000000000000000000000000000000000000000000000000000000
+0100020000ffffffff837ede8cade855b372dd0e846f7db60059000001fc8100c4027116ac8e138875
+0100000000fffffffffe010c030efc05fcf0fe010afbf10e000f0b00fcff0a0019dc43d0cc2d485f31
+01000100000000000300000000000000000000000000000000000000000000000000000000000005ff
 0000000000000000000000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases/links_rx_w.hex
+++ b/tests/cases/links_rx_w.hex
@@ -946,4 +946,23 @@
 01000500000000000f00000000000000000000000000000000000000000000000000000000b75f94ef
 0200000050000000000000000000000000000000000000000000000000000000000000000000000000
 0200000051000000000000000000000000000000000000000000000000000000000000000000000000
+0200000052000000000000000000000000000000000000000000000000000000000000000000000000
+0200000053000000000000000000000000000000000000000000000000000000000000000000000000
+0100020000ffffffff00feff000101000000fe00fe00000000a4000000c58199d201c54b61ed6f955f
+0100010000000001ff0000000000000000000000000000000000000000000000ff00feff00ff00ffff
+0200000054000000000000000000000000000000000000000000000000000000000000000000000000
+0200000055000000000000000000000000000000000000000000000000000000000000000000000000
+0200000056000000000000000000000000000000000000000000000000000000000000000000000000
+0100020000fffffffff3fdfd030e0e01fbf70cf2fd0bf9f600a5000000408133dd0290a42cc0304913
+0100000000ffffffff863e42650370a67666a51a283d981059a80b63323fee0704fcf20a0b06f2fefe
+01000100000000000300000000000000000000000000000000000000000000000000000000000036d8
+0200000057000000000000000000000000000000000000000000000000000000000000000000000000
+0200000058000000000000000000000000000000000000000000000000000000000000000000000000
+0200000059000000000000000000000000000000000000000000000000000000000000000000000000
+020000005a000000000000000000000000000000000000000000000000000000000000000000000000
+020000005b000000000000000000000000000000000000000000000000000000000000000000000000
+0100030000000000000000000000000000000000000000000000000000000000000000000000000000
+0100020000ffffffffff000000ff00ff00ff000000ff000000a60000003f8118740286d1f69e28d458
+0100000000ffffffff1bebd5d4ca23148a441924d3566b50fdff2bf9d5ee5c00ff00ff00ffffff00ff
+0100010000000000030000000000000000000000000000000000000000000000000000000000001ff7
 0000000000000000000000000000000000000000000000000000000000000000000000000000000000
--- a/tests/cases/links_tx.hex
+++ b/tests/cases/links_tx.hex
@@ -1662,4 +1662,18 @@
 010000000000000000000000000000000000000000020110000000290008010101000056
 020000008480a2a658bf6d856bcba6642984080756000001dd81cac0012fe2124ddbed98
 020000000000000000000000000000000000000000000000000000f47ad1f7f28e2c8baa
+0100000000000000000000000000000000000000000001250029002908080101000000a4
+010000000000000000000000000000000000000000030124005b005b0808038102000004
+020000009ff99901f2b891c5987611aca5da9d0004000002468132c5032139cb20d30e1f
+02000000ffff00ffffffffff00ffffffff00ff000000ff000000005fae8734c53b8914b0
+020000000000000000150039cce5f6ee3ccac20868570018da835e62175d5e4a24080000
+0100000000000000000000000000000000000000000000110000004200080201000000a5
+010000000000000000000000000000000000000000000011000000420008020101000057
+010000000000000000000000000000000000000000000125002900290808010101000058
+010000000000000000000000000000000000000000030124005b005b0808038103000003
+020000002806d9c7c5d2575f48b742af4236e4060300000363813d7d039a412be54926bc
+02000000fa070100ffff00fcfd010701040502fefefafffbfcfa007f91ee5d876e0fe576
+020000000000000000c340c292f597053c6658a2123b25345036bfe754090d932e0401fb
+0100000000000000000000000000000000000000000000110000004200080201000000a6
+010000000000000000000000000000000000000000000011000000420008020101000059
 000000000000000000000000000000000000000000000000000000000000000000000000

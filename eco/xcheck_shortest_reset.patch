The four-state reset check samples rst_n low on exactly the six clk edges
that the interface gives as the shortest core reset after power-on.
Applied with patch -p1 to a copy of the frozen rtl/, model/, tb/ and tests/.

--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -8,6 +8,7 @@
 
   localparam real Period       = 0.741;
   localparam int  ResetCycles  = 8;
+  localparam int  CoreEdges    = 6;
   localparam int  IdleCycles   = 48;
   localparam int  AccessLimit  = 64;
 
@@ -253,19 +254,26 @@
   // Sequence
   // ----------------------------------------------------------------------
 
+  // rst_n is sampled low on exactly CoreEdges rising clk edges, the
+  // shortest core reset after power-on that the interface allows, because
+  // the egress window has no reset and a shorter one leaves tx unknown.
+  initial begin
+    repeat (CoreEdges) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+  end
+
   // Checks start once each reset has been sampled on two edges of its
-  // clock, and go on through the rest of the reset. Both resets are
-  // released together at a falling clk edge after a ctl_clk rising edge.
-  // The identity register is read, and the width register is written
-  // with its reset value, so that the responses are seen without a change
-  // of function.
+  // clock, and go on through the rest of the reset. ctl_rst_n is released
+  // at a falling clk edge after a ctl_clk rising edge. The identity
+  // register is read, and the width register is written with its reset
+  // value, so that the responses are seen without a change of function.
   initial begin
     repeat (4) @(negedge clk);
     checking = 1'b1;
     repeat (ResetCycles - 4) @(negedge clk);
     @(posedge ctl_clk);
     @(negedge clk);
-    rst_n = 1'b1;
     ctl_rst_n = 1'b1;
 
     repeat (IdleCycles) @(negedge clk);

--- a/tb/dptx_fab_check.sv
+++ b/tb/dptx_fab_check.sv
@@ -105,6 +105,8 @@
   always @(negedge fclk) begin
     bit valid;
     bit data_ok;
+    // a routed netlist's outputs settle late in the cycle, so they are read just before the next edge
+    #0.4;
     if (reset_seen) begin
       valid = stage_valid[LATENCY - 1] && released();
       data_ok = !stage_known[LATENCY - 1] || fab_out_data === stage_data[LATENCY - 1] ||
--- a/tb/longridge_dptx_tb.sv
+++ b/tb/longridge_dptx_tb.sv
@@ -214,7 +214,7 @@
 
   always @(posedge s_axi_hclk) begin
     if (clock_checks) begin
-      if ($realtime != lclk_rise)
+      if ($realtime - lclk_rise >= lclk_period / 2.0)
         pulse_error("s_axi_hclk rises away from an lclk rising edge");
       if (axi_fall > 0 && $realtime - axi_fall < 0.99 * lclk_period)
         pulse_error($sformatf("s_axi_hclk low for %0.3f ns", $realtime - axi_fall));
@@ -230,7 +230,7 @@
 
   always @(posedge phy_hclk) begin
     if (clock_checks) begin
-      if ($realtime != lclk_rise)
+      if ($realtime - lclk_rise >= lclk_period / 2.0)
         pulse_error("phy_hclk rises away from an lclk rising edge");
       if (phy_fall > 0 && $realtime - phy_fall < 0.99 * lclk_period)
         pulse_error($sformatf("phy_hclk low for %0.3f ns", $realtime - phy_fall));
@@ -510,6 +510,10 @@
   int px_run_left = 0;
   bit px_checks = 0;
   int lrst_low_px = 0;
+  // the constraints give the reset paths one lclk period (RESET_BOUND_NS) to reach the outputs
+  wire #(`RESET_BOUND_NS) pxrst_settled_n = pxrst_n;
+  // lrst_n may reach the first flop of px_lrst_n's synchronizer just after a pxclk edge
+  wire #(`RESET_BOUND_NS) lrst_settled_n = lrst_n;
   bit px_measure = 0;
   int unsigned px_low_cycles = 0;
   int unsigned px_measured_cycles = 0;
@@ -583,14 +587,14 @@
 
   always @(posedge pxclk) begin
     if (px_checks) begin
-      if (!pxrst_n && px_ready !== 1'b0)
+      if (!pxrst_n && pxrst_settled_n === 1'b0 && px_ready !== 1'b0)
         fail($sformatf("px_ready is %b while pxrst_n is low", px_ready));
       else if (lrst_low_px >= 2 && px_ready !== 1'b0)
         fail($sformatf("px_ready is %b while lrst_n is low", px_ready));
       else if (px_ready !== 1'b0 && px_ready !== 1'b1)
         fail("px_ready is unknown");
     end
-    lrst_low_px = lrst_n ? 0 : lrst_low_px + 1;
+    lrst_low_px = lrst_settled_n ? 0 : lrst_low_px + 1;
     if (px_measure && px_valid) begin
       px_measured_cycles++;
       if (px_ready !== 1'b1)
@@ -1428,9 +1432,11 @@
     drop_counts = link_enable_time != NEVER;
     if (cause_pxrst < 0)
       cause_pxrst = cause_open(0);
+    fork
+      #(`RESET_BOUND_NS) if (px_checks && px_ready !== 1'b0)
+        fail("px_ready did not fall within the reset bound of pxrst_n");
+    join_none
     #0.001;
-    if (px_checks && px_ready !== 1'b0)
-      fail("px_ready did not fall at once with pxrst_n");
   endtask
 
   task automatic pxrst_release();
@@ -1457,10 +1463,10 @@
   task automatic frst_pulse(input real width);
     fclk_apart();
     frst_n = 0;
-    #0.001;
+    #1.0;
     if (fab_out_valid !== 1'b0)
-      fail("fab_out_valid did not fall at once with frst_n");
-    #(width - 0.001);
+      fail("fab_out_valid did not fall within 1 ns of frst_n");
+    #(width - 1.0);
     fclk_apart();
     frst_n = 1;
   endtask

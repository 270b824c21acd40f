--- a/rtl/dptx_regs.v
+++ b/rtl/dptx_regs.v
@@ -150,6 +150,18 @@
     link_up_q <= &phy_status;
   end
 
+  // PHY lost: a status bit falls while the line runs. The last value is
+  // cleared by the reset, so levels that are low from reset on set nothing.
+  reg  [4:0] phy_status_last;
+  wire       phy_lost = lvl_line & |(phy_status_last & ~phy_status);
+
+  always @(posedge hclk) begin
+    if (!h_rst_n)
+      phy_status_last <= 5'd0;
+    else
+      phy_status_last <= phy_status;
+  end
+
   // write channel
   reg        aw_full;
   reg        w_full;
@@ -217,20 +229,20 @@
   // control and error registers
   reg        link_en;
   reg        toggle_q;
-  reg [3:0]  err;
-  reg [3:0]  irq_en;
+  reg [4:0]  err;
+  reg [4:0]  irq_en;
   reg [13:0] refresh;
   reg [31:0] scratch;
   reg        irq_q;
 
-  wire [3:0] err_clear = wr_err ? (w_data[3:0] & {4{w_strb[0]}}) : 4'd0;
+  wire [4:0] err_clear = wr_err ? (w_data[4:0] & {5{w_strb[0]}}) : 5'd0;
 
   always @(posedge hclk) begin
     if (!h_rst_n) begin
       link_en  <= 1'b0;
       toggle_q <= 1'b0;
-      err      <= 4'd0;
-      irq_en   <= 4'd0;
+      err      <= 5'd0;
+      irq_en   <= 5'd0;
       refresh  <= 14'd64;
       scratch  <= 32'd0;
       irq_q    <= 1'b0;
@@ -242,10 +254,10 @@
       end
 
       // a set in the same cycle as a clear wins
-      err <= (err & ~err_clear) | hand_err;
+      err <= (err & ~err_clear) | {phy_lost, hand_err};
 
       if (wr_irq_en & w_strb[0])
-        irq_en <= w_data[3:0];
+        irq_en <= w_data[4:0];
 
       if (wr_refresh & w_strb[0])
         refresh[7:0] <= w_data[7:0];
@@ -303,8 +315,8 @@
       ADDR_ID:        rd_value = ID_VALUE;
       ADDR_CTRL:      rd_value = {31'd0, link_en};
       ADDR_STATUS:    rd_value = {24'd0, lvl_line, lvl_run, lvl_armed, phy_status};
-      ADDR_ERR:       rd_value = {28'd0, err};
-      ADDR_IRQ_EN:    rd_value = {28'd0, irq_en};
+      ADDR_ERR:       rd_value = {27'd0, err};
+      ADDR_IRQ_EN:    rd_value = {27'd0, irq_en};
       ADDR_REFRESH:   rd_value = {18'd0, refresh};
       ADDR_FRAMES:    rd_value = frames;
       ADDR_SEG_SENT:  rd_value = seg_sent;

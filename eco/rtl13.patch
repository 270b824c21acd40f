Release 1.3 RTL: CTRL bit 2 (FULL_UPDATE) in the register unit, as built from the spare cells of release 1.2; made by diff -u from rtl/
--- a/rtl/dptx_regs.v
+++ b/rtl/dptx_regs.v
@@ -51,7 +51,7 @@
   input  wire        st_line_run,
   input  wire [15:0] frame_num,
 
-  // configuration read by lclk logic
+  // configuration read by lclk logic; link_up is low while FULL_UPDATE is set
   output wire        cfg_link_en,
   output wire [13:0] cfg_refresh,
   output wire        sendall_toggle,
@@ -271,6 +271,20 @@
     end
   end
 
+  // CTRL bit 2, FULL_UPDATE (release 1.3). It is an lclk register that hclk
+  // logic reads, so like the hand-over registers it changes only on the lclk
+  // edge that is a falling hclk edge (sampled hclk_phase = 1). It is loaded
+  // while the write response is pending (BVALID high), when the write's
+  // address, data and strobe are held, so it takes a write half an hclk
+  // period after BVALID rises. It is built from a spare scan flop, which has
+  // no reset, so the link reset is a term of its next state.
+  wire full_load = hclk_phase & b_valid & (aw_word == ADDR_CTRL) & w_strb[0];
+  reg  full_update;
+
+  always @(posedge lclk) begin
+    full_update <= l_rst_n & (full_load ? w_data[2] : full_update);
+  end
+
   // event counters
   reg [31:0] frames;
   reg [31:0] seg_sent;
@@ -313,7 +327,7 @@
   always @(*) begin
     case (ar_word)
       ADDR_ID:        rd_value = ID_VALUE;
-      ADDR_CTRL:      rd_value = {31'd0, link_en};
+      ADDR_CTRL:      rd_value = {29'd0, full_update, 1'b0, link_en};
       ADDR_STATUS:    rd_value = {24'd0, lvl_line, lvl_run, lvl_armed, phy_status};
       ADDR_ERR:       rd_value = {27'd0, err};
       ADDR_IRQ_EN:    rd_value = {27'd0, irq_en};
@@ -357,6 +371,8 @@
   assign cfg_link_en    = link_en;
   assign cfg_refresh    = refresh;
   assign sendall_toggle = toggle_q;
-  assign link_up        = link_up_q;
+  // While FULL_UPDATE is set the tracker sees the link down, which keeps
+  // send-all armed as a low PHY status input does.
+  assign link_up        = link_up_q & ~full_update;
 
 endmodule

// Clock roots, the hclk divider and every reset synchronizer of the block.
// lrst_n stops the divider through a synchronized copy, so hclk halts low on an
// lclk edge. hclk logic is reset and released first, and lclk logic follows two
// lclk cycles later. The slot handshake sees each reset of the other side through
// a plain two-flop copy, because the domain that reads it keeps running.
module dptx_clkrst (
  input  wire lclk,
  input  wire lrst_n,
  input  wire pxclk,
  // pxrst_n resets its own domain asynchronously and is sampled by lclk
  /* verilator lint_off SYNCASYNCNET */
  input  wire pxrst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  wire fclk,
  input  wire frst_n,
  input  wire sclk,
  input  wire test_mode,

  output wire lclk_g,
  output wire hclk_g,
  output wire pxclk_g,
  output wire fclk_g,
  output wire phy_hclk,
  output wire s_axi_hclk,
  output wire hclk_phase,

  output wire l_rst_n,
  output wire h_rst_n,
  output wire px_rst_n,
  output wire f_rst_n,
  output wire l_pxrst_n,
  output wire px_lrst_n
);

  wire hclk;
  wire lrst_sync_n;

  // clock roots
  dptx_clkmux u_lclk_mux (
    .func_clk  (lclk),
    .test_clk  (sclk),
    .test_mode (test_mode),
    .clk_out   (lclk_g)
  );

  dptx_clkmux u_pxclk_mux (
    .func_clk  (pxclk),
    .test_clk  (sclk),
    .test_mode (test_mode),
    .clk_out   (pxclk_g)
  );

  dptx_clkmux u_fclk_mux (
    .func_clk  (fclk),
    .test_clk  (sclk),
    .test_mode (test_mode),
    .clk_out   (fclk_g)
  );

  // divider, held while lrst_n is low
  dptx_sync2 u_lrst_sync (
    .clk (lclk_g),
    .d   (lrst_n),
    .q   (lrst_sync_n)
  );

  // The divider runs while lrst_sync_n is high, so it stops at the lclk edge
  // after lrst_sync_n falls. A simulation that starts with lrst_sync_n already
  // low never sees the falling edge that clears the hclk synchronizer, and with
  // hclk stopped the hclk logic would never be reset. The divider therefore
  // also runs while an lclk copy of h_rst_n is high, once lrst_sync_n has been
  // low for three lclk edges. h_rst_n falls through u_h_rst's asynchronous
  // clear, which no constraint times, so the copy passes a two-flop
  // synchronizer, and every input of the divider is launched by an lclk flop.
  // The three edges give h_rst_n two lclk periods to reach the copy, so in
  // silicon the copy is low before that term can act.
  wire h_rst_l_n;
  reg  [2:0] lrst_hist_q;

  dptx_sync2 u_h_rst_lsync (
    .clk (lclk_g),
    .d   (h_rst_n),
    .q   (h_rst_l_n)
  );

  // lrst_sync_n at the last three lclk edges
  always @(posedge lclk_g)
    lrst_hist_q <= {lrst_hist_q[1:0], lrst_sync_n};

  dptx_clkdiv2 u_div (
    .clk     (lclk_g),
    .run     (lrst_sync_n | (h_rst_l_n & ~|lrst_hist_q)),
    .clk_div (hclk),
    .phase   (hclk_phase)
  );

  dptx_clkmux u_hclk_mux (
    .func_clk  (hclk),
    .test_clk  (sclk),
    .test_mode (test_mode),
    .clk_out   (hclk_g)
  );

  // forwarded hclk
  dptx_clkbuf u_phy_hclk_buf (
    .clk_in  (hclk_g),
    .clk_out (phy_hclk)
  );

  dptx_clkbuf u_axi_hclk_buf (
    .clk_in  (hclk_g),
    .clk_out (s_axi_hclk)
  );

  // domain resets
  dptx_rstsync u_h_rst (
    .clk       (hclk_g),
    .rst_in_n  (lrst_sync_n),
    .rst_out_n (h_rst_n)
  );

  dptx_rstsync u_l_rst (
    .clk       (lclk_g),
    .rst_in_n  (lrst_n & h_rst_n),
    .rst_out_n (l_rst_n)
  );

  dptx_rstsync u_px_rst (
    .clk       (pxclk_g),
    .rst_in_n  (pxrst_n),
    .rst_out_n (px_rst_n)
  );

  dptx_rstsync u_f_rst (
    .clk       (fclk_g),
    .rst_in_n  (frst_n),
    .rst_out_n (f_rst_n)
  );

  // slot handshake resets from the other side
  dptx_sync2 u_l_pxrst_sync (
    .clk (lclk_g),
    .d   (pxrst_n),
    .q   (l_pxrst_n)
  );

  dptx_sync2 u_px_lrst_sync (
    .clk (pxclk_g),
    .d   (lrst_n),
    .q   (px_lrst_n)
  );

endmodule

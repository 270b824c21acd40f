`timescale 1ns/1ps

// The hclk divider's stop and start in dptx_clkrst, in four states with zero
// delays (specification, Resets and Minimum lengths):
//  - start: the run begins as a simulation that starts in reset can, with
//    lrst_sync_n already low, h_rst_n high and no edge left to clear u_h_rst.
//    hclk must run until the hclk logic takes its reset, then stop low, before
//    lrst_n is released.
//  - stop: lrst_n falls at 24 phases of lclk after the line has run. hclk must
//    stop low at the lclk edge after lrst_sync_n falls, which is the second
//    or third lclk edge after lrst_n, and stay low while lrst_sync_n is low.
//  - every hclk pulse, high or low, lasts one lclk period while hclk runs.
// The run ends with "divider: PASS", or fails with "divider: FAIL".
module divider_tb;
  reg lclk = 0;
  reg pxclk = 0;
  reg fclk = 0;
  reg sclk = 0;
  real lclk_period;
  initial begin
    if (!$value$plusargs("period_ns=%f", lclk_period) || lclk_period <= 0.0)
      $fatal(1, "divider: no lclk period, +period_ns=NS");
    forever #(lclk_period / 2.0) lclk = ~lclk;
  end
  always #0.83335 pxclk = ~pxclk;
  always #0.5 fclk = ~fclk;

  reg lrst_n = 0;
  reg pxrst_n = 0;
  reg frst_n = 0;

  wire lclk_g, hclk_g, pxclk_g, fclk_g, phy_hclk, s_axi_hclk, hclk_phase;
  wire l_rst_n, h_rst_n, px_rst_n, f_rst_n, l_pxrst_n, px_lrst_n;

  dptx_clkrst dut (
    .lclk       (lclk),
    .lrst_n     (lrst_n),
    .pxclk      (pxclk),
    .pxrst_n    (pxrst_n),
    .fclk       (fclk),
    .frst_n     (frst_n),
    .sclk       (sclk),
    .test_mode  (1'b0),
    .lclk_g     (lclk_g),
    .hclk_g     (hclk_g),
    .pxclk_g    (pxclk_g),
    .fclk_g     (fclk_g),
    .phy_hclk   (phy_hclk),
    .s_axi_hclk (s_axi_hclk),
    .hclk_phase (hclk_phase),
    .l_rst_n    (l_rst_n),
    .h_rst_n    (h_rst_n),
    .px_rst_n   (px_rst_n),
    .f_rst_n    (f_rst_n),
    .l_pxrst_n  (l_pxrst_n),
    .px_lrst_n  (px_lrst_n)
  );

  int errors = 0;
  task automatic fail(input string text);
    errors++;
    $error("divider: at %0.3f ns: %s", $realtime, text);
  endtask

  // lclk edges, and the edge at which lrst_sync_n last fell
  int edges = 0;
  int sync_fall_edge = -1;
  int hclk_rises_late = 0;
  bit sync_q = 1;
  bit checking = 0;
  always @(posedge lclk) begin
    #0.01;
    edges++;
    if (sync_q && dut.lrst_sync_n === 1'b0)
      sync_fall_edge = edges;
    sync_q = dut.lrst_sync_n === 1'b1;
    // from the edge after the fall, div_q is held at 0
    if (checking && sync_fall_edge >= 0 && !sync_q && edges > sync_fall_edge && hclk_phase !== 1'b0)
      hclk_rises_late++;
  end

  // every pulse of a running hclk lasts one lclk period
  real hclk_last = -1.0;
  always @(hclk_g) begin
    if (checking && hclk_last >= 0.0 && $realtime - hclk_last < lclk_period - 0.001)
      fail($sformatf("hclk %s after %0.3f ns, less than one lclk period",
                     hclk_g ? "rose" : "fell", $realtime - hclk_last));
    hclk_last = $realtime;
  end

  initial begin
    int fall_edge;
    // start: lrst_sync_n already low, u_h_rst set, nothing pending
    #0.001;
    dut.u_lrst_sync.meta_q = 1'b0;
    dut.u_lrst_sync.sync_q = 1'b0;
    #0.001;
    dut.u_h_rst.meta_q = 1'b1;
    dut.u_h_rst.sync_q = 1'b1;
    dut.u_h_rst_lsync.meta_q = 1'b0;
    dut.u_h_rst_lsync.sync_q = 1'b0;
    dut.lrst_hist_q = 3'b000;
    dut.u_div.div_q = 1'b0;
    sync_q = 0;
    checking = 1;
    repeat (30) @(posedge lclk);
    #0.02;
    if (h_rst_n !== 1'b0)
      fail("start: h_rst_n is still high 30 lclk edges into a reset that began with lrst_sync_n low");
    if (hclk_phase !== 1'b0)
      fail("start: hclk is still running 30 lclk edges into the reset");
    $display("divider: start, h_rst_n %b and hclk_phase %b after 30 lclk edges", h_rst_n, hclk_phase);
    pxrst_n = 1;
    frst_n = 1;
    #(lclk_period * 0.3) lrst_n = 1;
    repeat (20) @(posedge lclk);
    if (h_rst_n !== 1'b1 || l_rst_n !== 1'b1)
      fail("start: the resets did not release within 20 lclk edges");

    // stop: lrst_n falls at phases of lclk and of hclk
    for (int episode = 0; episode < 24; episode++) begin
      repeat (12 + episode % 3) @(posedge lclk);
      #(lclk_period * (episode % 8) / 8.0 + 0.013);
      fall_edge = edges;
      hclk_rises_late = 0;
      lrst_n = 0;
      repeat (20) @(posedge lclk);
      #0.02;
      if (sync_fall_edge - fall_edge < 2 || sync_fall_edge - fall_edge > 3)
        fail($sformatf("stop %0d: lrst_sync_n fell %0d lclk edges after lrst_n",
                       episode, sync_fall_edge - fall_edge));
      if (hclk_rises_late != 0)
        fail($sformatf("stop %0d: hclk ran at %0d lclk edges after the edge after lrst_sync_n fell",
                       episode, hclk_rises_late));
      if (h_rst_n !== 1'b0 || l_rst_n !== 1'b0)
        fail($sformatf("stop %0d: h_rst_n %b, l_rst_n %b while lrst_n is low", episode, h_rst_n, l_rst_n));
      lrst_n = 1;
      repeat (12) @(posedge lclk);
      if (h_rst_n !== 1'b1 || l_rst_n !== 1'b1)
        fail($sformatf("stop %0d: the resets did not release within 12 lclk edges", episode));
    end
    $display("divider: %0d stops checked", 24);
    if (errors > 0) $fatal(1, "divider: FAIL, %0d errors", errors);
    $display("divider: PASS");
    $finish;
  end
endmodule

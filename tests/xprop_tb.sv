`timescale 1ns/1ps

// Control outputs of the RTL known during and after reset, in four states
module xprop_tb;
  // clocks at their rated periods, lclk's from the speed grade (+period_ns)
  reg lclk = 0;
  reg pxclk = 0;
  reg fclk = 0;
  real lclk_period;
  initial begin
    if (!$value$plusargs("period_ns=%f", lclk_period) || lclk_period <= 0.0)
      $fatal(1, "xprop: no lclk period, +period_ns=NS");
    forever #(lclk_period / 2.0) lclk = ~lclk;
  end
  always #0.83335 pxclk = ~pxclk;
  always #0.5 fclk = ~fclk;

  reg lrst_n;
  reg pxrst_n;
  reg frst_n;

  // every input driven, valids idle and data at random values
  reg [119:0] px_data;
  reg [31:0] s_axi_wdata;
  reg [543:0] fab_in_data;
  reg [11:0] s_axi_awaddr;
  reg [11:0] s_axi_araddr;
  initial begin
    px_data = {$urandom, $urandom, $urandom, $urandom};
    s_axi_wdata = $urandom;
    for (int word = 0; word < 17; word++) fab_in_data[word * 32 +: 32] = $urandom;
    s_axi_awaddr = $urandom;
    s_axi_araddr = $urandom;
  end

  wire px_ready;
  wire s_axi_hclk;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire irq;
  wire phy_hclk;
  wire fab_out_valid;

  longridge_dptx dut (
    .lclk           (lclk),
    .lrst_n         (lrst_n),
    .pxclk          (pxclk),
    .pxrst_n        (pxrst_n),
    .px_valid       (1'b0),
    .px_ready       (px_ready),
    .px_data        (px_data),
    .px_sof         (1'b0),
    .px_eof         (1'b0),
    .s_axi_hclk     (s_axi_hclk),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (4'hF),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_bresp    (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .irq            (irq),
    .phy_hclk       (phy_hclk),
    .phy_tx_data    (),
    .phy_lane_ready (4'hF),
    .phy_pll_locked (1'b1),
    .fclk           (fclk),
    .frst_n         (frst_n),
    .fab_in_valid   (1'b0),
    .fab_in_data    (fab_in_data),
    .fab_out_valid  (fab_out_valid),
    .fab_out_data   (),
    .sclk           (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       ()
  );

  wire [9:0] controls = {px_ready, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                         s_axi_rvalid, irq, fab_out_valid, phy_hclk, s_axi_hclk};
  string names [10] = '{"px_ready", "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                        "s_axi_rvalid", "irq", "fab_out_valid", "phy_hclk", "s_axi_hclk"};

  // Each reset is held for its minimum length (the specification's reset
  // section, in clock edges counted in series) times +hold=N, and then
  // released. The outputs are checked from the moment that every reset has
  // been held its minimum, so with N above 1 they are checked in reset too.
  int hold = 1;
  bit link_held = 0;
  bit pixel_held = 0;
  bit fabric_held = 0;
  initial begin
    void'($value$plusargs("hold=%d", hold));
    if (hold < 1) $fatal(1, "xprop: +hold=%0d, at least 1", hold);
  end

  initial begin
    lrst_n = 1'b0;
    for (int round = 0; round < hold; round++) begin
      repeat (8) @(posedge lclk);
      repeat (4) @(posedge pxclk);
      link_held = 1;
    end
    lrst_n = 1'b1;
  end

  initial begin
    pxrst_n = 1'b0;
    for (int round = 0; round < hold; round++) begin
      repeat (4) @(posedge pxclk);
      repeat (4) @(posedge lclk);
      pixel_held = 1;
    end
    pxrst_n = 1'b1;
  end

  initial begin
    frst_n = 1'b0;
    for (int round = 0; round < hold; round++) begin
      repeat (4) @(posedge fclk);
      fabric_held = 1;
    end
    frst_n = 1'b1;
  end

  // Samples fall between clock edges, every 100 ps, until 400 lclk cycles
  // after the last release.
  initial begin
    int errors;
    int samples;
    realtime start;
    realtime released;
    errors = 0;
    samples = 0;
    wait (link_held && pixel_held && fabric_held);
    start = $realtime;
    fork
      begin
        wait (lrst_n && pxrst_n && frst_n);
        released = $realtime;
      end
      begin
        #0.013;
        while (!(lrst_n && pxrst_n && frst_n) || $realtime < released + 400 * lclk_period) begin
          samples++;
          for (int index = 0; index < 10; index++) begin
            if ($isunknown(controls[9 - index])) begin
              errors++;
              if (errors <= 20) $error("xprop: %s is %b at %0.3f ns", names[index], controls[9 - index], $realtime);
            end
          end
          #0.1;
        end
      end
    join
    if (errors > 0) $fatal(1, "xprop: %0d unknown samples of the control outputs", errors);
    $display("xprop: PASS, hold %0dx the minimum, %0d samples from %0.3f ns (%s) to %0.3f ns, none unknown",
             hold, samples, start, hold > 1 ? "in reset" : "at release", $realtime);
    $finish;
  end
endmodule

`timescale 1ns/1ps

// Scan shift through every chain of the stitched netlist
module scan_tb;
  localparam int CHAINS = 16;
  localparam int EXTRA = 128;

  // shift clock at 100 MHz, every functional clock idle
  reg sclk = 0;
  always #5 sclk = ~sclk;

  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  longridge_dptx dut (
    .lclk           (1'b0),
    .lrst_n         (1'b1),
    .pxclk          (1'b0),
    .pxrst_n        (1'b1),
    .px_valid       (1'b0),
    .px_ready       (),
    .px_data        (120'd0),
    .px_sof         (1'b0),
    .px_eof         (1'b0),
    .s_axi_hclk     (),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_araddr   (12'd0),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .irq            (),
    .phy_hclk       (),
    .phy_tx_data    (),
    .phy_lane_ready (4'd0),
    .phy_pll_locked (1'b0),
    .fclk           (1'b0),
    .frst_n         (1'b1),
    .fab_in_valid   (1'b0),
    .fab_in_data    (544'd0),
    .fab_out_valid  (),
    .fab_out_data   (),
    .sclk           (sclk),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chain lengths from the stitching record
  int length [CHAINS];
  string domain [CHAINS];

  task automatic read_chains(input string path);
    int handle;
    int index;
    int flops;
    int found;
    string line;
    string name;
    found = 0;
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "scan: cannot open %s", path);
    while ($fgets(line, handle) > 0) begin
      if (line.substr(0, 4) != "chain") continue;
      if ($sscanf(line, "chain %d %s %d", index, name, flops) != 3 || index < 0 || index >= CHAINS || flops < 1)
        $fatal(1, "scan: cannot read '%s' in %s", line, path);
      length[index] = flops;
      domain[index] = name;
      found++;
    end
    $fclose(handle);
    if (found != CHAINS) $fatal(1, "scan: %0d chains in %s, expected %0d", found, path, CHAINS);
  endtask

  // Every scan flop has QN alone and feeds the next one's SI, so a chain of
  // odd length hands its bits out inverted.
  initial begin
    string path;
    int longest;
    int errors;
    int checked;
    bit pattern [CHAINS][$];
    bit expected;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "scan: +chains=FILE is missing");
    read_chains(path);
    longest = 0;
    foreach (length[chain]) longest = (length[chain] > longest) ? length[chain] : longest;
    foreach (pattern[chain])
      for (int bit_index = 0; bit_index < longest + EXTRA; bit_index++)
        pattern[chain].push_back($urandom_range(1));

    // The bit driven before edge n leaves the chain after edge n + length.
    errors = 0;
    checked = 0;
    for (int edges = 0; edges < longest + EXTRA; edges++) begin
      @(negedge sclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          expected = pattern[chain][edges - length[chain]] ^ length[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $error("scan: chain %0d (%s, %0d flops) gave %b after %0d edges, expected %b",
                     chain, domain[chain], length[chain], scan_out[chain], edges, expected);
          end
        end
        scan_in[chain] = pattern[chain][edges];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan: chain %0d on %s, %0d flops, %0d bits out", chain, domain[chain], length[chain],
               longest + EXTRA - length[chain]);
    if (errors > 0) $fatal(1, "scan: %0d of %0d bits lost or wrong", errors, checked);
    $display("scan: PASS, %0d bits through %0d chains, none lost", checked, CHAINS);
    $finish;
  end
endmodule

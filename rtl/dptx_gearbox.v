// Staging ring reader on hclk and the registered PHY words
module dptx_gearbox (
  input  wire         hclk,
  input  wire         h_rst_n,
  input  wire         cfg_link_en,
  input  wire         ring_ready,

  output reg          rd_run,
  output reg  [5:0]   rd_addr,
  input  wire [63:0]  rdata_even,
  input  wire [63:0]  rdata_odd,

  output reg  [127:0] phy_tx_data
);

  reg rd_valid;

  integer n;

  always @(posedge hclk) begin
    if (!h_rst_n || !cfg_link_en) begin
      rd_run   <= 1'b0;
      rd_addr  <= 6'd0;
      rd_valid <= 1'b0;
    end else begin
      if (ring_ready) begin
        rd_run <= 1'b1;
      end
      if (rd_run) begin
        rd_addr <= rd_addr + 6'd1;
      end
      rd_valid <= rd_run;
    end
  end

  // lane n word is {odd, even}
  always @(posedge hclk) begin
    for (n = 0; n < 4; n = n + 1) begin
      if (rd_valid && cfg_link_en) begin
        phy_tx_data[32*n +: 32] <= {rdata_odd[16*n +: 16], rdata_even[16*n +: 16]};
      end else begin
        phy_tx_data[32*n +: 32] <= 32'd0;
      end
    end
  end

endmodule

// DisplayPort 2.1 UHBR20 source link layer with RS FEC and Panel Replay.
module longridge_dptx #(
  parameter PACE_DEPTH = 8
) (
  // link clock and reset
  input  wire         lclk,
  input  wire         lrst_n,

  // pixel stream
  input  wire         pxclk,
  input  wire         pxrst_n,
  input  wire         px_valid,
  output wire         px_ready,
  input  wire [119:0] px_data,
  input  wire         px_sof,
  input  wire         px_eof,

  // register port
  output wire         s_axi_hclk,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output wire         irq,

  // PHY
  output wire         phy_hclk,
  output wire [127:0] phy_tx_data,
  input  wire [3:0]   phy_lane_ready,
  input  wire         phy_pll_locked,

  // fabric pass-through
  input  wire         fclk,
  input  wire         frst_n,
  input  wire         fab_in_valid,
  input  wire [543:0] fab_in_data,
  output wire         fab_out_valid,
  output wire [543:0] fab_out_data,

  // test
  input  wire         sclk,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // clocks and resets
  // (pixel side owns this section)

  // pixel side: ingest, segment buffer, tracker
  // (pixel side owns this section)

  // link side: framer, scramblers, pacing FIFOs, encoders, staging, gearbox
  // (link side owns this section)

  // registers
  // (pixel side owns this section)

  // fabric pass-through
  // (pixel side owns this section)

endmodule

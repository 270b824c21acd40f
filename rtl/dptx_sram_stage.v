// Staging ring memory, written on lclk and read on hclk. Each clock is
// gated by the enable of its port (plan, Power); scan_en opens the gates.
module dptx_sram_stage (
  input  wire        scan_en,
  input  wire        wclk,
  input  wire        wen,
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata,
  input  wire        rclk,
  input  wire        ren,
  input  wire [5:0]  raddr,
  output wire [63:0] rdata
);

  wire wclk_g;
  wire rclk_g;

  dptx_clkgate u_wgate (
    .clk     (wclk),
    .en      (wen),
    .scan_en (scan_en),
    .gclk    (wclk_g)
  );

  dptx_clkgate u_rgate (
    .clk     (rclk),
    .en      (ren),
    .scan_en (scan_en),
    .gclk    (rclk_g)
  );

  fakeregfile_64x64 u_sram (
    .wclk      (wclk_g),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk_g),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule

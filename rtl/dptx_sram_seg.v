// Segment buffer SRAM, 128 rows of 64 bits, write on wclk and read on rclk
module dptx_sram_seg (
  input  wire        wclk,
  input  wire        wen,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata,
  input  wire        rclk,
  input  wire        ren,
  input  wire [6:0]  raddr,
  output wire [63:0] rdata
);

  fakeregfile_128x64 u_ram (
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule

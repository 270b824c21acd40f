// Signature store SRAM, 256 rows of 128 bits, single port. Its clock is gated
// by its access enable, since the store is read and written twice a segment
// (plan, Power); scan_en opens the gate.
module dptx_sram_sig (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata
);

  wire gclk;

  dptx_clkgate u_gate (
    .clk     (clk),
    .en      (ce),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  fakeram_256x128 u_ram (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

// Signature store SRAM, 256 rows of 128 or 256 bits, single port. Its clock
// is gated by its access enable, since the store is read and written twice a
// segment (plan, Power); scan_en opens the gate.
module dptx_sram_sig #(
  parameter WIDTH = 128
) (
  input  wire             clk,
  input  wire             scan_en,
  input  wire             ce,
  input  wire             we,
  input  wire [7:0]       addr,
  input  wire [WIDTH-1:0] wdata,
  output wire [WIDTH-1:0] rdata
);

  wire gclk;

  dptx_clkgate u_gate (
    .clk     (clk),
    .en      (ce),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  generate
    if (WIDTH == 256) begin : g_ram
      fakeram7_256x256 u_ram (
        .clk     (gclk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else begin : g_ram
      fakeram_256x128 u_ram (
        .clk     (gclk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end
  endgenerate

endmodule

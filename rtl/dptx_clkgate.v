// Integrated clock gate, kept as a kit cell for the constraints and scan
module dptx_clkgate (
  input  wire clk,
  input  wire en,
  input  wire scan_en,
  output wire gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule

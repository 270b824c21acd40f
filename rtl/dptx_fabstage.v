// One register stage of the fabric pass-through
module dptx_fabstage #(
  parameter WIDTH = 544
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output reg              out_valid,
  output reg  [WIDTH-1:0] out_data
);

  wire data_clk;

  // data flops load only with a valid beat
  dptx_clkgate u_gate (
    .clk     (clk),
    .en      (in_valid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always @(posedge data_clk) begin
    out_data <= in_data;
  end

  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

endmodule

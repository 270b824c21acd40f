// Fabric pass-through, three fclk stages from port to port
module dptx_fabpipe #(
  parameter WIDTH = 544
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  output wire [WIDTH-1:0] out_data
);

  wire             a_valid;
  wire [WIDTH-1:0] a_data;
  wire             b_valid;
  wire [WIDTH-1:0] b_data;
  wire             c_valid;

  dptx_fabstage #(.WIDTH(WIDTH)) u_fab_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (a_valid),
    .out_data  (a_data)
  );

  dptx_fabstage #(.WIDTH(WIDTH)) u_fab_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (a_valid),
    .in_data   (a_data),
    .out_valid (b_valid),
    .out_data  (b_data)
  );

  dptx_fabstage #(.WIDTH(WIDTH)) u_fab_c (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (b_valid),
    .in_data   (b_data),
    .out_valid (c_valid),
    .out_data  (out_data)
  );

  // the valid output drops as soon as the reset synchronizer asserts
  assign out_valid = c_valid & rst_n;

endmodule

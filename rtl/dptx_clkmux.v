// Clock root mux: sclk when test_mode is high
module dptx_clkmux (
  input  wire func_clk,
  input  wire test_clk,
  input  wire test_mode,
  output wire clk_out
);

  wire func_sel;

  // test_mode is static, so the AND-OR cell cannot glitch in either mode
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (test_mode),
    .Y (func_sel)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (func_sel),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule

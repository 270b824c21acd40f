// Divide-by-two clock with a synchronous hold at zero
module dptx_clkdiv2 (
  input  wire clk,
  input  wire run,
  output wire clk_div,
  output wire phase
);

  reg div_q;

  // Holding at zero only on a clock edge keeps every divided pulse at full width
  always @(posedge clk) begin
    if (!run)
      div_q <= 1'b0;
    else
      div_q <= ~div_q;
  end

  assign phase = div_q;

  BUFx4_ASAP7_75t_R u_buf (
    .A (div_q),
    .Y (clk_div)
  );

endmodule

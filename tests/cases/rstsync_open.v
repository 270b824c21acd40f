// Deliberate bad case for the four-state reset check: a reset synchronizer
// whose output never asserts, so the logic behind it is never reset.
module dptx_rstsync (
  input  wire clk,
  input  wire rst_in_n,
  output wire rst_out_n
);

  assign rst_out_n = 1'b1;

endmodule

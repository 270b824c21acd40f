// Two-flop synchronizer for a level
module dptx_sync2 (
  input  wire clk,
  input  wire d,
  output wire q
);

  reg meta_q;
  // The output may also drive the asynchronous input of a reset synchronizer
  /* verilator lint_off SYNCASYNCNET */
  reg sync_q;
  /* verilator lint_on SYNCASYNCNET */

  always @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule

// Reset synchronizer: asynchronous assertion, release after two clock edges
module dptx_rstsync (
  input  wire clk,
  input  wire rst_in_n,
  output wire rst_out_n
);

  reg meta_q;
  reg sync_q;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign rst_out_n = sync_q;

endmodule

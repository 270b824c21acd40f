// Staging ring write control on lclk, and the check of the hclk reader's distance.
module dptx_stagectl (
  input  wire       lclk,
  input  wire       l_rst_n,
  input  wire       run,
  input  wire       stage_word,
  input  wire       hclk_phase,

  output reg        wen_even,
  output reg        wen_odd,
  output reg  [5:0] waddr,
  output reg        ring_ready,

  input  wire       rd_run,
  input  wire [5:0] rd_addr,
  output reg        ev_stage_err
);

  // The reader starts when START_ROWS rows are complete and then stays RING_DISTANCE
  // rows behind, one row per hclk cycle on both sides.
  localparam [5:0] START_ROWS    = 6'd2;
  localparam [5:0] RING_DISTANCE = START_ROWS + 6'd1;

  // An even word is presented in a cycle with hclk_phase = 1, so the odd word that
  // completes the row is written on a rising hclk edge.
  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      wen_even <= 1'b0;
      wen_odd  <= 1'b0;
      waddr    <= 6'd0;
    end else begin
      wen_even <= stage_word & ~hclk_phase;
      wen_odd  <= stage_word & hclk_phase;
      waddr    <= waddr + {5'd0, wen_odd};
    end
  end

  // The hclk reader samples ring_ready, so it only changes on falling hclk edges and
  // is stable at every rising one, in simulation as well as on silicon.
  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      ring_ready <= 1'b0;
    end else if (hclk_phase) begin
      ring_ready <= waddr == START_ROWS;
    end
  end

  // Both addresses move on rising hclk edges, so we compare them in the lclk cycle
  // that follows one (hclk_phase = 1).
  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      ev_stage_err <= 1'b0;
    end else begin
      ev_stage_err <= rd_run & hclk_phase & (waddr - rd_addr != RING_DISTANCE);
    end
  end

endmodule

// Signature store: the four SRAMs and the wide part of the tracker's read,
// replace and write-back stages, kept apart so that the floorplan can place
// it in the SRAMs' pin channels. The tracker drives the SRAM controls and
// the forward flags from registers; every row-wide select here comes from a
// register too, so that the only long paths are the SRAM read data and the
// write data.
module dptx_sigstore #(
  parameter LANE_BITS = 3
) (
  input  wire                 clk,
  input  wire                 scan_en,

  // SRAM accesses: reads for stage 1, writes for stage 4
  input  wire [3:0]           sram_ce,
  input  wire [3:0]           sram_we,
  input  wire [31:0]          sram_addr,

  // the segment in stage 1, and whether the write in stage 3 is to its row
  input  wire [1:0]           s1_sram,
  input  wire [LANE_BITS-1:0] s1_lane,
  input  wire                 s1_fwd,

  // next values of the stage 3 and 4 loads and of the forward from stage 4
  // into stage 3, with the reset applied
  input  wire                 s2_rmw_next,
  input  wire                 s3_rmw_next,
  input  wire                 fwd_at_s3_next,
  input  wire [15:0]          s3_crc,

  output reg  [15:0]          s3_lane_crc,
  output reg  [15:0]          s4_fwd_sig
);

  localparam LANES    = 1 << LANE_BITS;
  localparam ROW_BITS = 16 * LANES;

  reg [ROW_BITS-1:0] s3_row;
  reg [ROW_BITS-1:0] s4_row;

  // SRAMs
  wire [ROW_BITS-1:0] sig_rdata [0:3];

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_sig
      dptx_sram_sig #(
        .WIDTH (ROW_BITS)
      ) u_sig (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (sram_ce[k]),
        .we      (sram_we[k]),
        .addr    (sram_addr[8*k +: 8]),
        .wdata   (s4_row),
        .rdata   (sig_rdata[k])
      );
    end
  endgenerate

  // selects of stage 2, registered as the segment leaves stage 1
  // Stages 2 to 4 never stall, so the write in stage 3 reaches stage 4 as
  // the segment reaches stage 2, and the flag equals the stage 2 and 4 row
  // compare that it replaces.
  // The row-wide loads and selects are copies of the tracker's stage flags,
  // registered here so that each drives its row from one flop nearby.
  reg                 s2_rmw;
  reg                 s3_rmw;
  reg                 fwd_at_s3;
  reg                 s2_take_fwd;
  reg [3:0]           s2_take_sram;
  reg [LANES-1:0]     s2_lane_hot;
  reg [LANES-1:0]     s3_lane_hot;

  always @(posedge clk) begin
    s2_rmw       <= s2_rmw_next;
    s3_rmw       <= s3_rmw_next;
    fwd_at_s3    <= fwd_at_s3_next;
    s2_take_fwd  <= s1_fwd;
    s2_take_sram <= s1_fwd ? 4'd0 : 4'd1 << s1_sram;
    s2_lane_hot  <= {{(LANES-1){1'b0}}, 1'b1} << s1_lane;
    s3_lane_hot  <= s2_lane_hot;
  end

  // SRAM output register, forwarded from two stages ahead
  // The segment's own signature is taken from the row as it is registered,
  // so that stage 3 compares two registers.
  reg [ROW_BITS-1:0] s2_row;
  reg [15:0]         s2_sig;
  integer sram;
  integer lane;

  always @(*) begin
    s2_row = {ROW_BITS{s2_take_fwd}} & s4_row;
    for (sram = 0; sram < 4; sram = sram + 1)
      s2_row = s2_row | ({ROW_BITS{s2_take_sram[sram]}} & sig_rdata[sram]);
    s2_sig = 16'd0;
    for (lane = 0; lane < LANES; lane = lane + 1)
      s2_sig = s2_sig | ({16{s2_lane_hot[lane]}} & s2_row[16*lane +: 16]);
  end

  always @(posedge clk) begin
    if (s2_rmw) begin
      s3_row      <= s2_row;
      s3_lane_crc <= s2_sig;
    end
  end

  // merge, forwarded from one stage ahead
  wire [ROW_BITS-1:0] row_now = fwd_at_s3 ? s4_row : s3_row;

  reg [ROW_BITS-1:0] row_merged;

  always @(*) begin
    row_merged = row_now;
    for (lane = 0; lane < LANES; lane = lane + 1)
      if (s3_lane_hot[lane])
        row_merged[16*lane +: 16] = s3_crc;
  end

  // The forwarded signature is the lane of the segment in stage 2 in the row
  // that stage 3 writes. It is used only when both share a row, and the row
  // before that write is then the one that stage 2 takes. So it is stage 3's
  // CRC for a shared lane, and else stage 2's own stored signature, which
  // keeps the wide merge off the compare.
  wire shared_lane = |(s2_lane_hot & s3_lane_hot);

  always @(posedge clk) begin
    if (s3_rmw) begin
      s4_row     <= row_merged;
      s4_fwd_sig <= shared_lane ? s3_crc : s2_sig;
    end
  end

endmodule

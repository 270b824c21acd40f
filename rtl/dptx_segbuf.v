// Segment buffer: two slots of 128 rows, each a pair of two-clock SRAMs, and the
// owner handshake between ingest on pxclk and the tracker on lclk. Each side has
// one toggle per slot, and ingest owns slot i while its full toggle equals the
// synchronized free toggle. A pixel-side reset keeps every slot that the link
// side still holds, by forcing its free toggle against ingest's reset value.
module dptx_segbuf (
  // pixel half
  input  wire         scan_en,
  input  wire         pxclk,
  input  wire         px_rst_n,
  input  wire         wr_en,
  input  wire         wr_slot,
  input  wire [6:0]   wr_row,
  input  wire [127:0] wr_data,
  input  wire         close_valid,
  input  wire         close_slot,
  input  wire [7:0]   close_beats,
  input  wire         close_sof,
  input  wire         close_eof,
  input  wire [15:0]  close_crc,
  output wire [1:0]   slot_own,

  // link half
  input  wire         lclk,
  input  wire         l_rst_n,
  input  wire         l_pxrst_n,
  output reg          full_valid,
  output reg          full_slot,
  output reg  [7:0]   full_beats,
  output reg          full_sof,
  output reg          full_eof,
  output reg  [15:0]  full_crc,
  input  wire [1:0]   release_mask,

  // framer read port
  input  wire         rd_en,
  input  wire         rd_slot,
  input  wire [6:0]   rd_row,
  output wire [127:0] rd_data
);

  // slot SRAMs, two per slot
  wire [63:0] seg0_data;
  wire [63:0] seg1_data;
  wire [63:0] seg2_data;
  wire [63:0] seg3_data;

  wire wr_slot0 = wr_en & ~wr_slot;
  wire wr_slot1 = wr_en & wr_slot;
  wire rd_slot0 = rd_en & ~rd_slot;
  wire rd_slot1 = rd_en & rd_slot;

  dptx_sram_seg u_seg0 (
    .scan_en (scan_en),
    .wclk  (pxclk),
    .wen   (wr_slot0),
    .waddr (wr_row),
    .wdata (wr_data[63:0]),
    .rclk  (lclk),
    .ren   (rd_slot0),
    .raddr (rd_row),
    .rdata (seg0_data)
  );

  dptx_sram_seg u_seg1 (
    .scan_en (scan_en),
    .wclk  (pxclk),
    .wen   (wr_slot0),
    .waddr (wr_row),
    .wdata (wr_data[127:64]),
    .rclk  (lclk),
    .ren   (rd_slot0),
    .raddr (rd_row),
    .rdata (seg1_data)
  );

  dptx_sram_seg u_seg2 (
    .scan_en (scan_en),
    .wclk  (pxclk),
    .wen   (wr_slot1),
    .waddr (wr_row),
    .wdata (wr_data[63:0]),
    .rclk  (lclk),
    .ren   (rd_slot1),
    .raddr (rd_row),
    .rdata (seg2_data)
  );

  dptx_sram_seg u_seg3 (
    .scan_en (scan_en),
    .wclk  (pxclk),
    .wen   (wr_slot1),
    .waddr (wr_row),
    .wdata (wr_data[127:64]),
    .rclk  (lclk),
    .ren   (rd_slot1),
    .raddr (rd_row),
    .rdata (seg3_data)
  );

  reg rd_slot_q;

  always @(posedge lclk) begin
    if (rd_en)
      rd_slot_q <= rd_slot;
  end

  assign rd_data = rd_slot_q ? {seg3_data, seg2_data} : {seg1_data, seg0_data};

  // pixel half of the handshake
  reg  [1:0]  full_tog;
  reg  [1:0]  free_seen;
  wire [1:0]  free_sync;
  reg  [7:0]  desc_beats [0:1];
  reg  [1:0]  desc_sof;
  reg  [1:0]  desc_eof;
  reg  [15:0] desc_crc [0:1];
  reg  [1:0]  free_tog;

  genvar i;
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_free_sync
      dptx_sync2 u_sync (
        .clk (pxclk),
        .d   (free_tog[i]),
        .q   (free_sync[i])
      );
    end
  endgenerate

  always @(posedge pxclk) begin
    free_seen <= free_sync;
  end

  always @(posedge pxclk) begin
    if (!px_rst_n)
      full_tog <= 2'b00;
    else if (close_valid)
      full_tog[close_slot] <= ~full_tog[close_slot];
  end

  // The descriptor stays put from the close until the slot comes back, which is
  // what lets the link side read it straight across the clock boundary.
  always @(posedge pxclk) begin
    if (close_valid) begin
      desc_beats[close_slot] <= close_beats;
      desc_sof[close_slot]   <= close_sof;
      desc_eof[close_slot]   <= close_eof;
      desc_crc[close_slot]   <= close_crc;
    end
  end

  assign slot_own = ~(full_tog ^ free_seen);

  // link half of the handshake
  wire [1:0] full_sync;
  reg  [1:0] full_seen;
  reg  [1:0] held;
  reg        expect_slot;

  generate
    for (i = 0; i < 2; i = i + 1) begin : g_full_sync
      dptx_sync2 u_sync (
        .clk (lclk),
        .d   (full_tog[i]),
        .q   (full_sync[i])
      );
    end
  endgenerate

  always @(posedge lclk) begin
    full_seen <= full_sync;
  end

  wire       announce = l_pxrst_n & (full_seen[expect_slot] != free_tog[expect_slot]) & ~held[expect_slot];
  wire [1:0] keep     = held & ~release_mask;

  always @(posedge lclk) begin
    if (!l_rst_n) begin
      free_tog    <= 2'b00;
      held        <= 2'b00;
      expect_slot <= 1'b0;
      full_valid  <= 1'b0;
    end else if (!l_pxrst_n) begin
      free_tog    <= keep;
      held        <= keep;
      expect_slot <= 1'b0;
      full_valid  <= 1'b0;
    end else begin
      free_tog    <= free_tog ^ (release_mask & held);
      held        <= keep | (announce ? (expect_slot ? 2'b10 : 2'b01) : 2'b00);
      expect_slot <= expect_slot ^ announce;
      full_valid  <= announce;
    end
  end

  always @(posedge lclk) begin
    if (announce) begin
      full_slot  <= expect_slot;
      full_beats <= desc_beats[expect_slot];
      full_sof   <= desc_sof[expect_slot];
      full_eof   <= desc_eof[expect_slot];
      full_crc   <= desc_crc[expect_slot];
    end
  end

endmodule

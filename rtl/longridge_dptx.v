// DisplayPort 2.1 UHBR20 source link layer with RS FEC and Panel Replay.
// The same RTL builds both parts. DPTX_UHD names the top longridge_dptx_uhd
// and sets the UHD store and its ID, so every instance keeps its name in both.
`ifdef DPTX_UHD
module longridge_dptx_uhd #(
  parameter PACE_DEPTH      = 12,
  parameter STORE_LANE_BITS = 4,
  parameter [31:0] ID_VALUE = 32'h4450_5455
) (
`else
module longridge_dptx #(
  parameter PACE_DEPTH      = 12,
  parameter STORE_LANE_BITS = 3,
  parameter [31:0] ID_VALUE = 32'h4450_5458
) (
`endif
  // link clock and reset
  input  wire         lclk,
  input  wire         lrst_n,

  // pixel stream
  input  wire         pxclk,
  input  wire         pxrst_n,
  input  wire         px_valid,
  output wire         px_ready,
  input  wire [119:0] px_data,
  input  wire         px_sof,
  input  wire         px_eof,

  // register port
  output wire         s_axi_hclk,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  output wire [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  input  wire [11:0]  s_axi_araddr,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output wire         irq,

  // PHY
  output wire         phy_hclk,
  output wire [127:0] phy_tx_data,
  input  wire [3:0]   phy_lane_ready,
  input  wire         phy_pll_locked,

  // fabric pass-through
  input  wire         fclk,
  input  wire         frst_n,
  input  wire         fab_in_valid,
  input  wire [543:0] fab_in_data,
  output wire         fab_out_valid,
  output wire [543:0] fab_out_data,

  // test
  input  wire         sclk,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // clocks and resets
  wire lclk_g;
  wire hclk_g;
  wire pxclk_g;
  wire fclk_g;
  wire hclk_phase;
  wire l_rst_n;
  wire h_rst_n;
  wire px_rst_n;
  wire f_rst_n;
  wire l_pxrst_n;
  wire px_lrst_n;

  dptx_clkrst u_clkrst (
    .lclk       (lclk),
    .lrst_n     (lrst_n),
    .pxclk      (pxclk),
    .pxrst_n    (pxrst_n),
    .fclk       (fclk),
    .frst_n     (frst_n),
    .sclk       (sclk),
    .test_mode  (test_mode),
    .lclk_g     (lclk_g),
    .hclk_g     (hclk_g),
    .pxclk_g    (pxclk_g),
    .fclk_g     (fclk_g),
    .phy_hclk   (phy_hclk),
    .s_axi_hclk (s_axi_hclk),
    .hclk_phase (hclk_phase),
    .l_rst_n    (l_rst_n),
    .h_rst_n    (h_rst_n),
    .px_rst_n   (px_rst_n),
    .f_rst_n    (f_rst_n),
    .l_pxrst_n  (l_pxrst_n),
    .px_lrst_n  (px_lrst_n)
  );

  // register fields and lclk status
  wire        cfg_link_en;
  wire [13:0] cfg_refresh;
  wire        sendall_toggle;
  wire        link_up;
  wire        ev_frame;
  wire        ev_seg_sent;
  wire        ev_seg_skip;
  wire        ev_underflow;
  wire        ev_stage_err;
  wire        ev_oversize;
  wire        ev_slot_drop;
  wire        st_sendall_armed;
  wire        st_sendall_run;
  wire        st_line_run;
  wire [15:0] frame_num;

  // tracker to framer
  wire        job_valid;
  wire        job_ready;
  wire        job_slot;
  wire        job_send;
  wire [15:0] job_seg;
  wire [7:0]  job_beats;
  wire [15:0] job_crc;
  wire        job_sof;
  wire        job_eof;
  wire [15:0] job_frame;
  wire        job_refresh;
  wire        job_sendall;
  wire [1:0]  slot_release;

  // framer to segment buffer
  wire         rd_en;
  wire         rd_slot;
  wire [6:0]   rd_row;
  wire [127:0] rd_data;

  // pixel side: ingest, segment buffer, tracker
  wire         px_slot_rst_n = px_rst_n & px_lrst_n;
  wire [1:0]   slot_own;
  wire         seg_wr_en;
  wire         seg_wr_slot;
  wire [6:0]   seg_wr_row;
  wire [127:0] seg_wr_data;
  wire         close_valid;
  wire         close_slot;
  wire [7:0]   close_beats;
  wire         close_sof;
  wire         close_eof;
  wire [15:0]  close_crc;
  wire         full_valid;
  wire         full_slot;
  wire [7:0]   full_beats;
  wire         full_sof;
  wire         full_eof;
  wire [15:0]  full_crc;
  wire [1:0]   release_mask;

  dptx_ingest u_ingest (
    .clk         (pxclk_g),
    .rst_n       (px_slot_rst_n),
    .px_valid    (px_valid),
    .px_ready    (px_ready),
    .px_data     (px_data),
    .px_sof      (px_sof),
    .px_eof      (px_eof),
    .slot_own    (slot_own),
    .wr_en       (seg_wr_en),
    .wr_slot     (seg_wr_slot),
    .wr_row      (seg_wr_row),
    .wr_data     (seg_wr_data),
    .close_valid (close_valid),
    .close_slot  (close_slot),
    .close_beats (close_beats),
    .close_sof   (close_sof),
    .close_eof   (close_eof),
    .close_crc   (close_crc)
  );

  dptx_segbuf u_segbuf (
    .scan_en      (scan_en),
    .pxclk        (pxclk_g),
    .px_rst_n     (px_slot_rst_n),
    .wr_en        (seg_wr_en),
    .wr_slot      (seg_wr_slot),
    .wr_row       (seg_wr_row),
    .wr_data      (seg_wr_data),
    .close_valid  (close_valid),
    .close_slot   (close_slot),
    .close_beats  (close_beats),
    .close_sof    (close_sof),
    .close_eof    (close_eof),
    .close_crc    (close_crc),
    .slot_own     (slot_own),
    .lclk         (lclk_g),
    .l_rst_n      (l_rst_n),
    .l_pxrst_n    (l_pxrst_n),
    .full_valid   (full_valid),
    .full_slot    (full_slot),
    .full_beats   (full_beats),
    .full_sof     (full_sof),
    .full_eof     (full_eof),
    .full_crc     (full_crc),
    .release_mask (release_mask),
    .rd_en        (rd_en),
    .rd_slot      (rd_slot),
    .rd_row       (rd_row),
    .rd_data      (rd_data)
  );

  dptx_tracker #(
    .STORE_LANE_BITS (STORE_LANE_BITS)
  ) u_tracker (
    .scan_en          (scan_en),
    .clk              (lclk_g),
    .rst_n            (l_rst_n),
    .pxrst_n          (l_pxrst_n),
    .full_valid       (full_valid),
    .full_slot        (full_slot),
    .full_beats       (full_beats),
    .full_sof         (full_sof),
    .full_eof         (full_eof),
    .full_crc         (full_crc),
    .release_mask     (release_mask),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_slot         (job_slot),
    .job_send         (job_send),
    .job_seg          (job_seg),
    .job_beats        (job_beats),
    .job_crc          (job_crc),
    .job_sof          (job_sof),
    .job_eof          (job_eof),
    .job_frame        (job_frame),
    .job_refresh      (job_refresh),
    .job_sendall      (job_sendall),
    .slot_release     (slot_release),
    .cfg_link_en      (cfg_link_en),
    .cfg_refresh      (cfg_refresh),
    .sendall_toggle   (sendall_toggle),
    .link_up          (link_up),
    .ev_seg_sent      (ev_seg_sent),
    .ev_seg_skip      (ev_seg_skip),
    .ev_oversize      (ev_oversize),
    .ev_slot_drop     (ev_slot_drop),
    .ev_frame         (ev_frame),
    .st_sendall_armed (st_sendall_armed),
    .st_sendall_run   (st_sendall_run),
    .frame_num        (frame_num)
  );

  // link side: framer, scramblers, pacing FIFOs, encoders, staging, gearbox
  wire [5:0]              line_lead;
  wire                    line_push;
  wire                    line_pop;
  wire [3:0]              lane_push;
  wire                    lane_push_ctrl;
  wire [511:0]            lane_push_row;
  wire [8*PACE_DEPTH-1:0] pace_write_sel;
  wire [8*PACE_DEPTH-1:0] pace_head_sel;
  wire [3:0]              lane_hdr;
  wire [7:0]              lane_load;
  wire [7:0]              lane_shift;
  wire [3:0]              lane_idle_hdr;
  wire [3:0]              enc_data;
  wire [3:0]              enc_parity;
  wire                    stage_word;
  wire [527:0]          scrambled_block;
  wire [63:0]           lane_word;
  wire [63:0]           stage_wdata;
  wire                  stage_wen_even;
  wire                  stage_wen_odd;
  wire [5:0]            stage_waddr;
  wire                  stage_ring_ready;
  wire                  stage_rd_run;
  wire [5:0]            stage_rd_addr;
  wire [63:0]           stage_rdata_even;
  wire [63:0]           stage_rdata_odd;

  dptx_linectl #(
    .PACE_DEPTH (PACE_DEPTH)
  ) u_linectl (
    .lclk          (lclk_g),
    .l_rst_n       (l_rst_n),
    .cfg_link_en   (cfg_link_en),
    .hclk_phase    (hclk_phase),
    .push          (line_push),
    .run           (st_line_run),
    .lead          (line_lead),
    .ev_underflow  (ev_underflow),
    .write_sel     (pace_write_sel),
    .head_sel      (pace_head_sel),
    .lane_hdr      (lane_hdr),
    .lane_load     (lane_load),
    .lane_shift    (lane_shift),
    .lane_idle_hdr (lane_idle_hdr),
    .pop           (line_pop),
    .enc_data      (enc_data),
    .enc_parity    (enc_parity),
    .stage_word    (stage_word)
  );

  dptx_framer #(
    .PACE_DEPTH      (PACE_DEPTH),
    .STORE_LANE_BITS (STORE_LANE_BITS)
  ) u_framer (
    .lclk         (lclk_g),
    .l_rst_n      (l_rst_n),
    .run          (st_line_run),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_slot     (job_slot),
    .job_send     (job_send),
    .job_seg      (job_seg),
    .job_beats    (job_beats),
    .job_crc      (job_crc),
    .job_sof      (job_sof),
    .job_eof      (job_eof),
    .job_frame    (job_frame),
    .job_refresh  (job_refresh),
    .job_sendall  (job_sendall),
    .slot_release (slot_release),
    .rd_en        (rd_en),
    .rd_slot      (rd_slot),
    .rd_row       (rd_row),
    .rd_data      (rd_data),
    .lead         (line_lead),
    .pop          (line_pop),
    .push         (line_push),
    .lane_push    (lane_push),
    .push_ctrl    (lane_push_ctrl),
    .push_row     (lane_push_row)
  );

  // lane 0
  dptx_scrambler #(
    .SEED (23'h1DBFBC)
  ) u_scrambler0 (
    .lclk         (lclk_g),
    .l_rst_n      (l_rst_n),
    .run          (st_line_run),
    .push         (lane_push[0]),
    .push_ctrl    (lane_push_ctrl),
    .push_payload (lane_push_row[127:0]),
    .block        (scrambled_block[131:0])
  );

  dptx_pacefifo #(
    .PACE_DEPTH (PACE_DEPTH)
  ) u_pacefifo0 (
    .lclk          (lclk_g),
    .scan_en       (scan_en),
    .write_sel     (pace_write_sel[2*PACE_DEPTH-1:0]),
    .write_block   (scrambled_block[131:0]),
    .head_sel      (pace_head_sel[2*PACE_DEPTH-1:0]),
    .lane_hdr      (lane_hdr[0]),
    .lane_load     (lane_load[1:0]),
    .lane_shift    (lane_shift[1:0]),
    .lane_idle_hdr (lane_idle_hdr[0]),
    .word          (lane_word[15:0])
  );

  dptx_rsenc u_rsenc0 (
    .lclk       (lclk_g),
    .l_rst_n    (l_rst_n),
    .run        (st_line_run),
    .enc_data   (enc_data[0]),
    .enc_parity (enc_parity[0]),
    .word_in    (lane_word[15:0]),
    .word_out   (stage_wdata[15:0])
  );

  // lane 1
  dptx_scrambler #(
    .SEED (23'h0607BB)
  ) u_scrambler1 (
    .lclk         (lclk_g),
    .l_rst_n      (l_rst_n),
    .run          (st_line_run),
    .push         (lane_push[1]),
    .push_ctrl    (lane_push_ctrl),
    .push_payload (lane_push_row[255:128]),
    .block        (scrambled_block[263:132])
  );

  dptx_pacefifo #(
    .PACE_DEPTH (PACE_DEPTH)
  ) u_pacefifo1 (
    .lclk          (lclk_g),
    .scan_en       (scan_en),
    .write_sel     (pace_write_sel[4*PACE_DEPTH-1:2*PACE_DEPTH]),
    .write_block   (scrambled_block[263:132]),
    .head_sel      (pace_head_sel[4*PACE_DEPTH-1:2*PACE_DEPTH]),
    .lane_hdr      (lane_hdr[1]),
    .lane_load     (lane_load[3:2]),
    .lane_shift    (lane_shift[3:2]),
    .lane_idle_hdr (lane_idle_hdr[1]),
    .word          (lane_word[31:16])
  );

  dptx_rsenc u_rsenc1 (
    .lclk       (lclk_g),
    .l_rst_n    (l_rst_n),
    .run        (st_line_run),
    .enc_data   (enc_data[1]),
    .enc_parity (enc_parity[1]),
    .word_in    (lane_word[31:16]),
    .word_out   (stage_wdata[31:16])
  );

  // lane 2
  dptx_scrambler #(
    .SEED (23'h1EC760)
  ) u_scrambler2 (
    .lclk         (lclk_g),
    .l_rst_n      (l_rst_n),
    .run          (st_line_run),
    .push         (lane_push[2]),
    .push_ctrl    (lane_push_ctrl),
    .push_payload (lane_push_row[383:256]),
    .block        (scrambled_block[395:264])
  );

  dptx_pacefifo #(
    .PACE_DEPTH (PACE_DEPTH)
  ) u_pacefifo2 (
    .lclk          (lclk_g),
    .scan_en       (scan_en),
    .write_sel     (pace_write_sel[6*PACE_DEPTH-1:4*PACE_DEPTH]),
    .write_block   (scrambled_block[395:264]),
    .head_sel      (pace_head_sel[6*PACE_DEPTH-1:4*PACE_DEPTH]),
    .lane_hdr      (lane_hdr[2]),
    .lane_load     (lane_load[5:4]),
    .lane_shift    (lane_shift[5:4]),
    .lane_idle_hdr (lane_idle_hdr[2]),
    .word          (lane_word[47:32])
  );

  dptx_rsenc u_rsenc2 (
    .lclk       (lclk_g),
    .l_rst_n    (l_rst_n),
    .run        (st_line_run),
    .enc_data   (enc_data[2]),
    .enc_parity (enc_parity[2]),
    .word_in    (lane_word[47:32]),
    .word_out   (stage_wdata[47:32])
  );

  // lane 3
  dptx_scrambler #(
    .SEED (23'h18C0DB)
  ) u_scrambler3 (
    .lclk         (lclk_g),
    .l_rst_n      (l_rst_n),
    .run          (st_line_run),
    .push         (lane_push[3]),
    .push_ctrl    (lane_push_ctrl),
    .push_payload (lane_push_row[511:384]),
    .block        (scrambled_block[527:396])
  );

  dptx_pacefifo #(
    .PACE_DEPTH (PACE_DEPTH)
  ) u_pacefifo3 (
    .lclk          (lclk_g),
    .scan_en       (scan_en),
    .write_sel     (pace_write_sel[8*PACE_DEPTH-1:6*PACE_DEPTH]),
    .write_block   (scrambled_block[527:396]),
    .head_sel      (pace_head_sel[8*PACE_DEPTH-1:6*PACE_DEPTH]),
    .lane_hdr      (lane_hdr[3]),
    .lane_load     (lane_load[7:6]),
    .lane_shift    (lane_shift[7:6]),
    .lane_idle_hdr (lane_idle_hdr[3]),
    .word          (lane_word[63:48])
  );

  dptx_rsenc u_rsenc3 (
    .lclk       (lclk_g),
    .l_rst_n    (l_rst_n),
    .run        (st_line_run),
    .enc_data   (enc_data[3]),
    .enc_parity (enc_parity[3]),
    .word_in    (lane_word[63:48]),
    .word_out   (stage_wdata[63:48])
  );

  // staging ring and PHY words
  dptx_stagectl u_stagectl (
    .lclk         (lclk_g),
    .l_rst_n      (l_rst_n),
    .run          (st_line_run),
    .stage_word   (stage_word),
    .hclk_phase   (hclk_phase),
    .wen_even     (stage_wen_even),
    .wen_odd      (stage_wen_odd),
    .waddr        (stage_waddr),
    .ring_ready   (stage_ring_ready),
    .rd_run       (stage_rd_run),
    .rd_addr      (stage_rd_addr),
    .ev_stage_err (ev_stage_err)
  );

  dptx_sram_stage u_stage0 (
    .scan_en (scan_en),
    .wclk  (lclk_g),
    .wen   (stage_wen_even),
    .waddr (stage_waddr),
    .wdata (stage_wdata),
    .rclk  (hclk_g),
    .ren   (stage_rd_run),
    .raddr (stage_rd_addr),
    .rdata (stage_rdata_even)
  );

  dptx_sram_stage u_stage1 (
    .scan_en (scan_en),
    .wclk  (lclk_g),
    .wen   (stage_wen_odd),
    .waddr (stage_waddr),
    .wdata (stage_wdata),
    .rclk  (hclk_g),
    .ren   (stage_rd_run),
    .raddr (stage_rd_addr),
    .rdata (stage_rdata_odd)
  );

  dptx_gearbox u_gearbox (
    .hclk        (hclk_g),
    .h_rst_n     (h_rst_n),
    .cfg_link_en (cfg_link_en),
    .ring_ready  (stage_ring_ready),
    .rd_run      (stage_rd_run),
    .rd_addr     (stage_rd_addr),
    .rdata_even  (stage_rdata_even),
    .rdata_odd   (stage_rdata_odd),
    .phy_tx_data (phy_tx_data)
  );

  // registers
  dptx_regs #(
    .ID_VALUE (ID_VALUE)
  ) u_regs (
    .hclk             (hclk_g),
    .h_rst_n          (h_rst_n),
    .lclk             (lclk_g),
    .l_rst_n          (l_rst_n),
    .hclk_phase       (hclk_phase),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .irq              (irq),
    .phy_lane_ready   (phy_lane_ready),
    .phy_pll_locked   (phy_pll_locked),
    .ev_frame         (ev_frame),
    .ev_seg_sent      (ev_seg_sent),
    .ev_seg_skip      (ev_seg_skip),
    .ev_underflow     (ev_underflow),
    .ev_stage_err     (ev_stage_err),
    .ev_oversize      (ev_oversize),
    .ev_slot_drop     (ev_slot_drop),
    .st_sendall_armed (st_sendall_armed),
    .st_sendall_run   (st_sendall_run),
    .st_line_run      (st_line_run),
    .frame_num        (frame_num),
    .cfg_link_en      (cfg_link_en),
    .cfg_refresh      (cfg_refresh),
    .sendall_toggle   (sendall_toggle),
    .link_up          (link_up)
  );

  // fabric pass-through
  dptx_fabpipe u_fabpipe (
    .clk       (fclk_g),
    .rst_n     (f_rst_n),
    .scan_en   (scan_en),
    .in_valid  (fab_in_valid),
    .in_data   (fab_in_data),
    .out_valid (fab_out_valid),
    .out_data  (fab_out_data)
  );

endmodule

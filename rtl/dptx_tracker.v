// Replay tracker: decides for each full slot whether its segment is sent, and
// keeps the signature store. A slot takes its segment index, frame number and
// refresh phase in the index stage, then reads, compares and writes back its
// store row in four stages, with the write stage forwarded to the two younger
// ones. Decided slots become framer jobs, or are released here when they get none.
module dptx_tracker #(
  parameter STORE_LANE_BITS = 3
) (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         rst_n,
  input  wire         pxrst_n,

  // full slots from the segment buffer
  input  wire         full_valid,
  input  wire         full_slot,
  input  wire [7:0]   full_beats,
  input  wire         full_sof,
  input  wire         full_eof,
  input  wire [15:0]  full_crc,
  output wire [1:0]   release_mask,

  // framer jobs
  output wire         job_valid,
  input  wire         job_ready,
  output wire         job_slot,
  output wire         job_send,
  output wire [15:0]  job_seg,
  output wire [7:0]   job_beats,
  output wire [15:0]  job_crc,
  output wire         job_sof,
  output wire         job_eof,
  output wire [15:0]  job_frame,
  output wire         job_refresh,
  output wire         job_sendall,
  input  wire [1:0]   slot_release,

  // registers
  input  wire         cfg_link_en,
  input  wire [13:0]  cfg_refresh,
  input  wire         sendall_toggle,
  input  wire         link_up,
  output wire         ev_seg_sent,
  output wire         ev_seg_skip,
  output wire         ev_oversize,
  output wire         ev_slot_drop,
  output reg          ev_frame,
  output wire         st_sendall_armed,
  output wire         st_sendall_run,
  output wire [15:0]  frame_num
);

  // store geometry: four SRAMs of 256 rows of 2**LANE_BITS signatures
  localparam LANE_BITS  = STORE_LANE_BITS;
  localparam INDEX_BITS = LANE_BITS + 10;

  localparam [1:0] KIND_DROP = 2'd0;
  localparam [1:0] KIND_HOLD = 2'd1;
  localparam [1:0] KIND_OVER = 2'd2;
  localparam [1:0] KIND_RMW  = 2'd3;

  // slot queue
  reg        q_slot  [0:1];
  reg [7:0]  q_beats [0:1];
  reg        q_sof   [0:1];
  reg        q_eof   [0:1];
  reg [15:0] q_crc   [0:1];
  reg [1:0]  q_count;
  reg        q_wr;
  reg        q_rd;

  wire        head_valid = (q_count != 2'd0);
  wire        head_slot  = q_slot[q_rd];
  wire [7:0]  head_beats = q_beats[q_rd];
  wire        head_sof   = q_sof[q_rd];
  wire        head_eof   = q_eof[q_rd];
  wire [15:0] head_crc   = q_crc[q_rd];

  wire s0_take;

  always @(posedge clk) begin
    if (!rst_n) begin
      q_count <= 2'd0;
      q_wr    <= 1'b0;
      q_rd    <= 1'b0;
    end else begin
      q_count <= q_count + {1'b0, full_valid} - {1'b0, s0_take};
      q_wr    <= q_wr ^ full_valid;
      q_rd    <= q_rd ^ s0_take;
    end
  end

  always @(posedge clk) begin
    if (full_valid) begin
      q_slot[q_wr]  <= full_slot;
      q_beats[q_wr] <= full_beats;
      q_sof[q_wr]   <= full_sof;
      q_eof[q_wr]   <= full_eof;
      q_crc[q_wr]   <= full_crc;
    end
  end

  // frame state
  reg        in_frame;
  reg        over_frame;
  reg [15:0] seg_count;
  reg [15:0] frame;
  reg        numbered;
  reg        drop_counts;
  reg [13:0] refresh_n;
  reg [13:0] seg_phase;
  reg [13:0] frame_phase;
  reg        armed;
  reg        running;
  reg        dirty;
  reg        toggle_seen;
  reg [INDEX_BITS:0] mark;

  // frame phase: (next frame number) mod N, one quotient bit a cycle
  reg        div_busy;
  reg        div_done;
  reg [3:0]  div_step;
  reg [15:0] div_dividend;
  reg [13:0] div_rem;
  reg [13:0] div_n;

  wire        head_hold  = ~cfg_link_en;
  wire        head_drop  = ~head_hold & ~in_frame & ~head_sof;
  wire [15:0] sof_frame  = numbered ? frame + 16'd1 : 16'd0;
  wire        head_frame = ~head_hold & ~head_drop;
  wire        div_start  = head_valid & head_frame & head_sof & ~div_busy & ~div_done;
  wire [14:0] div_shift  = {div_rem, div_dividend[15]};
  wire        div_fits   = (div_shift >= {1'b0, div_n});
  wire [13:0] div_diff   = div_shift[13:0] - div_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      div_busy <= 1'b0;
      div_done <= 1'b0;
    end else if (s0_take & head_sof) begin
      div_busy <= 1'b0;
      div_done <= 1'b0;
    end else if (div_start) begin
      div_busy <= 1'b1;
    end else if (div_busy && div_step == 4'd15) begin
      div_busy <= 1'b0;
      div_done <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (div_start) begin
      div_step     <= 4'd0;
      div_dividend <= sof_frame;
      div_rem      <= 14'd0;
      div_n        <= cfg_refresh;
    end else if (div_busy) begin
      div_step     <= div_step + 4'd1;
      div_dividend <= {div_dividend[14:0], 1'b0};
      div_rem      <= div_fits ? div_diff : div_shift[13:0];
    end
  end

  // index stage
  wire s1_free;

  assign s0_take = head_valid & s1_free & (~head_frame | ~head_sof | div_done);

  wire        take_frame = s0_take & head_frame;
  wire [15:0] cur_seg    = head_sof ? 16'd0 : seg_count;
  wire [15:0] next_seg   = cur_seg + 16'd1;
  wire        cur_over   = ~head_sof & (over_frame | (seg_count[15:INDEX_BITS] != 0));
  wire [13:0] cur_n      = head_sof ? div_n : refresh_n;
  wire [13:0] cur_phase  = head_sof ? 14'd0 : seg_phase;
  wire [13:0] cur_fphase = head_sof ? div_rem : frame_phase;
  wire [15:0] cur_frame  = head_sof ? sof_frame : frame;
  wire        cur_hit    = (cur_n != 14'd0) & (cur_phase == cur_fphase);
  wire [13:0] next_phase = (cur_phase + 14'd1 == cur_n) ? 14'd0 : cur_phase + 14'd1;

  wire toggle_change = (sendall_toggle != toggle_seen);
  wire cause         = ~pxrst_n | toggle_change | ~link_up | ~cfg_link_en | (take_frame & cur_over);
  wire cur_run       = head_sof ? armed : running;
  wire cur_dirty     = (head_sof ? 1'b0 : dirty) | cause;

  // Store rows at and above the mark have not been written since reset and
  // hold stale or power-up bits, so such a segment is sent whatever its CRC.
  // A frame's segments come in index order from 0, so the index can only meet
  // the mark, never pass it.
  wire cur_new = head_sof ? (mark == 0) : (seg_count[INDEX_BITS:0] == mark);

  always @(posedge clk) begin
    if (!rst_n) begin
      in_frame    <= 1'b0;
      over_frame  <= 1'b0;
      seg_count   <= 16'd0;
      frame       <= 16'd0;
      numbered    <= 1'b0;
      refresh_n   <= 14'd0;
      seg_phase   <= 14'd0;
      frame_phase <= 14'd0;
      armed       <= 1'b1;
      running     <= 1'b0;
      dirty       <= 1'b0;
      toggle_seen <= sendall_toggle;
    end else begin
      toggle_seen <= sendall_toggle;

      if (take_frame) begin
        in_frame    <= ~head_eof;
        over_frame  <= cur_over;
        seg_count   <= next_seg;
        frame       <= cur_frame;
        numbered    <= numbered | head_sof;
        refresh_n   <= cur_n;
        seg_phase   <= next_phase;
        frame_phase <= cur_fphase;
      end

      // send-all clears only after a clean frame
      if (take_frame & head_eof) begin
        armed   <= ~(cur_run & ~cur_dirty) & (armed | cause);
        running <= 1'b0;
        dirty   <= 1'b0;
      end else if (take_frame) begin
        armed   <= armed | cause;
        running <= cur_run;
        dirty   <= cur_dirty;
      end else begin
        armed   <= armed | cause;
        dirty   <= dirty | cause;
      end

      // A hold of the line or a pixel-side reset ends the frame, and the
      // tracker waits for the next frame start.
      if (head_hold | ~pxrst_n) begin
        in_frame <= 1'b0;
        running  <= 1'b0;
      end
    end
  end

  // Drops count as errors only while the wait comes from a frame end or a
  // pixel-side reset with the line running. A hold, a link start or lrst_n
  // starts a wait whose drops are normal.
  always @(posedge clk) begin
    if (!rst_n || head_hold)
      drop_counts <= 1'b0;
    else if (!pxrst_n || (take_frame & head_eof))
      drop_counts <= 1'b1;
  end

  // frame start event, in the cycle that frame takes its number
  always @(posedge clk) begin
    if (!rst_n)
      ev_frame <= 1'b0;
    else
      ev_frame <= take_frame & head_sof;
  end

  // high-water mark of the signature store
  always @(posedge clk) begin
    if (!rst_n || !pxrst_n)
      mark <= 0;
    else if (take_frame & ~cur_over & cur_new)
      mark <= next_seg[INDEX_BITS:0];
  end

  // pipeline stages: 1 read, 2 SRAM output, 3 compare, 4 write
  reg        s1_valid;
  reg        s2_valid;
  reg        s3_valid;
  reg        s4_valid;
  reg [1:0]  s1_kind;
  reg [1:0]  s2_kind;
  reg [1:0]  s3_kind;
  reg [1:0]  s4_kind;
  reg        s1_slot,    s2_slot,    s3_slot,    s4_slot;
  reg [7:0]  s1_beats,   s2_beats,   s3_beats,   s4_beats;
  reg        s1_sof,     s2_sof,     s3_sof,     s4_sof;
  reg        s1_eof,     s2_eof,     s3_eof,     s4_eof;
  reg [15:0] s1_crc,     s2_crc,     s3_crc,     s4_crc;
  reg [15:0] s1_seg,     s2_seg,     s3_seg,     s4_seg;
  reg [15:0] s1_frame,   s2_frame,   s3_frame,   s4_frame;
  reg        s1_hit,     s2_hit,     s3_hit,     s4_hit;
  reg        s1_run,     s2_run,     s3_run,     s4_run;
  reg        s1_new,     s2_new;
  reg        s4_send;

  // signature store: SRAM, row and lane of the segment index
  wire [1:0] s1_sram = s1_seg[INDEX_BITS-1 -: 2];
  wire [7:0] s1_addr = s1_seg[LANE_BITS +: 8];
  wire [1:0] s2_sram = s2_seg[INDEX_BITS-1 -: 2];
  wire [7:0] s2_addr = s2_seg[LANE_BITS +: 8];
  wire [1:0] s3_sram = s3_seg[INDEX_BITS-1 -: 2];
  wire [7:0] s3_addr = s3_seg[LANE_BITS +: 8];

  reg s1_blocked;

  wire s1_read    = s1_valid & (s1_kind == KIND_RMW);
  wire s1_move    = s1_valid & ~s1_blocked;
  wire s2_rmw     = s2_valid & (s2_kind == KIND_RMW);
  wire s3_rmw     = s3_valid & (s3_kind == KIND_RMW);

  assign s1_free = ~s1_valid | s1_move;

  // An s1 read waits while s4 writes the same SRAM. The flag is formed a cycle
  // early from the next s1 and from s3, which becomes s4, to keep the SRAM compare
  // off the take path.
  wire [1:0] head_kind    = (head_hold | (head_drop & ~drop_counts)) ? KIND_HOLD :
                            (head_drop ? KIND_DROP : (cur_over ? KIND_OVER : KIND_RMW));
  wire       read_next    = s1_free ? (s0_take & (head_kind == KIND_RMW)) : s1_read;
  wire [1:0] sram_next    = s1_free ? cur_seg[INDEX_BITS-1 -: 2] : s1_sram;
  wire       blocked_next = read_next & s3_rmw & (s3_sram == sram_next);

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
      s3_valid   <= 1'b0;
      s4_valid   <= 1'b0;
      s1_blocked <= 1'b0;
    end else begin
      if (s1_free)
        s1_valid <= s0_take;
      s2_valid   <= s1_move;
      s3_valid   <= s2_valid;
      s4_valid   <= s3_valid;
      s1_blocked <= blocked_next;
    end
  end

  always @(posedge clk) begin
    if (s0_take & s1_free) begin
      s1_kind  <= head_kind;
      s1_slot  <= head_slot;
      s1_beats <= head_beats;
      s1_sof   <= head_sof;
      s1_eof   <= head_eof;
      s1_crc   <= head_crc;
      s1_seg   <= cur_seg;
      s1_frame <= cur_frame;
      s1_hit   <= cur_hit;
      s1_run   <= cur_run;
      s1_new   <= cur_new;
    end

    s2_kind  <= s1_kind;
    s2_slot  <= s1_slot;
    s2_beats <= s1_beats;
    s2_sof   <= s1_sof;
    s2_eof   <= s1_eof;
    s2_crc   <= s1_crc;
    s2_seg   <= s1_seg;
    s2_frame <= s1_frame;
    s2_hit   <= s1_hit;
    s2_run   <= s1_run;
    s2_new   <= s1_new;

    s3_kind  <= s2_kind;
    s3_slot  <= s2_slot;
    s3_beats <= s2_beats;
    s3_sof   <= s2_sof;
    s3_eof   <= s2_eof;
    s3_crc   <= s2_crc;
    s3_seg   <= s2_seg;
    s3_frame <= s2_frame;
    s3_hit   <= s2_hit;
    s3_run   <= s2_run;

    s4_kind  <= s3_kind;
    s4_slot  <= s3_slot;
    s4_beats <= s3_beats;
    s4_sof   <= s3_sof;
    s4_eof   <= s3_eof;
    s4_crc   <= s3_crc;
    s4_seg   <= s3_seg;
    s4_frame <= s3_frame;
    s4_hit   <= s3_hit;
    s4_run   <= s3_run;
  end

  // compare, forwarded from one stage ahead
  // The forward select and the send terms that need no signature are
  // registered from stage 2, which leaves only the lane compare and an OR in
  // stage 3. Stages 2 to 4 never stall, so the flag formed from s2 and s3
  // equals the s3 and s4 row compare that it replaces.
  reg       fwd_at_s3;
  reg       s3_forced;

  wire fwd_at_s3_next = s2_rmw & s3_rmw & (s3_sram == s2_sram) & (s3_addr == s2_addr);

  always @(posedge clk) begin
    if (!rst_n)
      fwd_at_s3 <= 1'b0;
    else
      fwd_at_s3 <= fwd_at_s3_next;
    s3_forced   <= (s2_kind == KIND_OVER) | s2_run | s2_hit | s2_new;
  end

  // signature store
  // The SRAM controls are registered from the next values of the stage 1
  // read and the stage 4 write: s1 as it loads or holds, and s3, which
  // becomes s4. Their flops then drive the long wires to the SRAMs.
  wire [7:0]  read_addr_next = (s0_take & s1_free) ? cur_seg[LANE_BITS +: 8] : s1_addr;
  reg  [3:0]  sram_ce;
  reg  [3:0]  sram_we;
  reg  [31:0] sram_addr;
  wire [15:0] s3_lane_crc;
  wire [15:0] s4_fwd_sig;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_sel
      wire write_next = s3_rmw & (s3_sram == k);
      wire read_next_k = read_next & ~blocked_next & (sram_next == k);

      always @(posedge clk) begin
        if (!rst_n) begin
          sram_ce[k] <= 1'b0;
          sram_we[k] <= 1'b0;
        end else begin
          sram_ce[k] <= write_next | read_next_k;
          sram_we[k] <= write_next;
        end
        sram_addr[8*k +: 8] <= write_next ? s3_addr : read_addr_next;
      end
    end
  endgenerate

  dptx_sigstore #(
    .LANE_BITS (LANE_BITS)
  ) u_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .sram_ce     (sram_ce),
    .sram_we     (sram_we),
    .sram_addr   (sram_addr),
    .s1_sram     (s1_sram),
    .s1_lane     (s1_seg[LANE_BITS-1:0]),
    .s1_fwd      (s3_rmw & (s3_sram == s1_sram) & (s3_addr == s1_addr)),
    .s2_rmw_next    (rst_n & s1_move & (s1_kind == KIND_RMW)),
    .s3_rmw_next    (rst_n & s2_rmw),
    .fwd_at_s3_next (rst_n & fwd_at_s3_next),
    .s3_crc      (s3_crc),
    .s3_lane_crc (s3_lane_crc),
    .s4_fwd_sig  (s4_fwd_sig)
  );

  wire changed = fwd_at_s3 ? (s4_fwd_sig != s3_crc) : (s3_lane_crc != s3_crc);
  wire s3_send = s3_forced | changed;

  always @(posedge clk) begin
    if (s3_valid)
      s4_send <= s3_send;
  end

  // release of slots that never reach the framer
  reg [1:0] own_release;

  wire s4_release = s4_valid & ((s4_kind == KIND_DROP) | (s4_kind == KIND_HOLD));

  always @(posedge clk) begin
    if (!rst_n)
      own_release <= 2'b00;
    else
      own_release <= s4_release ? (s4_slot ? 2'b10 : 2'b01) : 2'b00;
  end

  assign release_mask = own_release | slot_release;

  // job queue
  reg        j_slot    [0:1];
  reg        j_send    [0:1];
  reg [15:0] j_seg     [0:1];
  reg [7:0]  j_beats   [0:1];
  reg [15:0] j_crc     [0:1];
  reg        j_sof     [0:1];
  reg        j_eof     [0:1];
  reg [15:0] j_frame   [0:1];
  reg        j_refresh [0:1];
  reg        j_sendall [0:1];
  reg [1:0]  j_count;
  reg        j_wr;
  reg        j_rd;

  wire j_push = s4_valid & ((s4_kind == KIND_OVER) | (s4_kind == KIND_RMW));
  wire j_pop  = job_valid & job_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      j_count <= 2'd0;
      j_wr    <= 1'b0;
      j_rd    <= 1'b0;
    end else begin
      j_count <= j_count + {1'b0, j_push} - {1'b0, j_pop};
      j_wr    <= j_wr ^ j_push;
      j_rd    <= j_rd ^ j_pop;
    end
  end

  always @(posedge clk) begin
    if (j_push) begin
      j_slot[j_wr]    <= s4_slot;
      j_send[j_wr]    <= s4_send;
      j_seg[j_wr]     <= s4_seg;
      j_beats[j_wr]   <= s4_beats;
      j_crc[j_wr]     <= s4_crc;
      j_sof[j_wr]     <= s4_sof;
      j_eof[j_wr]     <= s4_eof;
      j_frame[j_wr]   <= s4_frame;
      j_refresh[j_wr] <= s4_hit;
      j_sendall[j_wr] <= s4_run;
    end
  end

  assign job_valid   = (j_count != 2'd0);
  assign job_slot    = j_slot[j_rd];
  assign job_send    = j_send[j_rd];
  assign job_seg     = j_seg[j_rd];
  assign job_beats   = j_beats[j_rd];
  assign job_crc     = j_crc[j_rd];
  assign job_sof     = j_sof[j_rd];
  assign job_eof     = j_eof[j_rd];
  assign job_frame   = j_frame[j_rd];
  assign job_refresh = j_refresh[j_rd];
  assign job_sendall = j_sendall[j_rd];

  // events and status
  assign ev_seg_sent  = j_push & s4_send;
  assign ev_seg_skip  = j_push & ~s4_send;
  assign ev_oversize  = s4_valid & (s4_kind == KIND_OVER);
  assign ev_slot_drop = s4_valid & (s4_kind == KIND_DROP);

  assign st_sendall_armed = armed;
  assign st_sendall_run   = running;
  assign frame_num        = frame;

endmodule

// Framer: turns tracker jobs into block rows for the four pacing FIFOs. Control rows
// (frame start, selective update header, frame end, fill) carry one payload on all
// lanes. Data rows come from the byte-offset packer, which places each 15-byte beat
// at byte 15*b mod 64 of a 64-byte accumulator and hands the row over when a beat
// reaches byte 63. A fill row is pushed only when the next group header would
// otherwise find fewer than four blocks. The scramblers take their own copies of
// push, formed a cycle early from the same terms as push itself.
module dptx_framer #(
  parameter PACE_DEPTH      = 8,
  parameter STORE_LANE_BITS = 3
) (
  input  wire         lclk,
  input  wire         l_rst_n,
  input  wire         run,

  // jobs from the tracker
  input  wire         job_valid,
  output wire         job_ready,
  input  wire         job_slot,
  input  wire         job_send,
  input  wire [15:0]  job_seg,
  input  wire [7:0]   job_beats,
  input  wire [15:0]  job_crc,
  input  wire         job_sof,
  input  wire         job_eof,
  input  wire [15:0]  job_frame,
  input  wire         job_refresh,
  input  wire         job_sendall,
  output reg  [1:0]   slot_release,

  // segment buffer read port
  output reg          rd_en,
  output reg          rd_slot,
  output reg  [6:0]   rd_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // pacing FIFO write
  input  wire [5:0]   lead,
  input  wire         pop,
  output wire         push,
  output reg  [3:0]   lane_push,
  output wire         push_ctrl,
  output wire [511:0] push_row
);

  localparam [2:0] ST_IDLE  = 3'd0;
  localparam [2:0] ST_START = 3'd1;
  localparam [2:0] ST_HEAD  = 3'd2;
  localparam [2:0] ST_DATA  = 3'd3;
  localparam [2:0] ST_DRAIN = 3'd4;
  localparam [2:0] ST_END   = 3'd5;

  localparam [7:0] TYPE_FRAME_START = 8'h01;
  localparam [7:0] TYPE_SU_HEADER   = 8'h02;
  localparam [7:0] TYPE_FRAME_END   = 8'h03;

  localparam [3:0] DEPTH = PACE_DEPTH;

  reg [2:0]   state;

  // job fields
  reg         job_slot_q;
  reg         job_send_q;
  reg [15:0]  job_seg_q;
  reg [7:0]   job_beats_q;
  reg [15:0]  job_crc_q;
  reg         job_eof_q;
  reg [15:0]  job_frame_q;
  reg         job_refresh_q;
  reg         job_sendall_q;
  reg [1:0]   busy;

  // row register towards the scramblers
  reg [511:0] row;
  reg         row_full;
  reg         row_ctrl;
  reg         row_last;
  reg         row_slot;
  reg         room;
  reg         fill;
  reg [3:0]   used;

  // packer issue side
  reg [7:0]   issue_beat;
  reg [5:0]   issue_offset;
  reg         pending;

  // packer pipeline: S0 at the read port, S2 holds the beat, S3 merges
  reg         s0_valid;
  reg         s0_zero;
  reg [5:0]   s0_offset;
  reg         s0_complete;
  reg         s0_last;
  reg         s1_valid;
  reg         s1_zero;
  reg [5:0]   s1_offset;
  reg         s1_complete;
  reg         s1_last;
  reg         s2_valid;
  reg         s2_zero;
  reg [5:0]   s2_offset;
  reg         s2_complete;
  reg         s2_last;
  reg [119:0] beat;
  reg         s3_valid;
  reg         s3_complete;
  reg         s3_last;
  reg [2:0]   s3_block;
  reg [175:0] window;
  reg [63:0]  write_mask;
  reg [63:0]  upper_mask;
  reg [511:0] acc;
  reg [511:0] placed;
  reg [63:0]  mask_next;
  reg [63:0]  upper_next;
  reg [5:0]   byte_index;

  integer k;
  integer m;

  // handshake and row register control
  assign job_ready = state == ST_IDLE;

  wire accept     = job_valid & (state == ST_IDLE);
  wire push_full  = row_full & room;
  wire row_free   = ~row_full | room;
  wire ctrl_state = (state == ST_START) | (state == ST_HEAD) | (state == ST_END);
  wire ctrl_load  = run & ctrl_state & row_free;
  wire data_load  = s3_valid & s3_complete;

  assign push      = push_full | fill;
  assign push_ctrl = row_ctrl;
  assign push_row  = row;

  wire complete_beat = issue_offset > 6'd48;
  wire issue = run & (state == ST_DATA) & ~issue_beat[7] &
               (~complete_beat | (row_free & ~pending));

  // control row payload
  wire        oversize  = |job_seg_q[15:STORE_LANE_BITS+10];
  wire [15:0] seg_count = job_seg_q + 16'd1;
  reg [127:0] ctrl_payload;

  always @(*) begin
    case (state)
      ST_START: ctrl_payload = {96'd0, job_frame_q, 8'h00, TYPE_FRAME_START};
      ST_HEAD:  ctrl_payload = {56'd0, job_beats_q, job_crc_q, job_seg_q, job_frame_q,
                                5'd0, oversize, job_refresh_q, job_sendall_q, TYPE_SU_HEADER};
      ST_END:   ctrl_payload = {80'd0, seg_count, job_frame_q, 8'h00, TYPE_FRAME_END};
      default:  ctrl_payload = 128'd0;
    endcase
  end

  // job sequencing
  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (accept) begin
            if (job_sof) begin
              state <= ST_START;
            end else if (job_send) begin
              state <= ST_HEAD;
            end else if (job_eof) begin
              state <= ST_END;
            end
          end
        end
        ST_START: begin
          if (row_free) begin
            if (job_send_q) begin
              state <= ST_HEAD;
            end else if (job_eof_q) begin
              state <= ST_END;
            end else begin
              state <= ST_IDLE;
            end
          end
        end
        ST_HEAD: begin
          if (row_free) begin
            state <= ST_DATA;
          end
        end
        ST_DATA: begin
          if (issue && issue_beat == 8'd127) begin
            state <= ST_DRAIN;
          end
        end
        ST_DRAIN: begin
          if (data_load && s3_last) begin
            state <= job_eof_q ? ST_END : ST_IDLE;
          end
        end
        ST_END: begin
          if (row_free) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  always @(posedge lclk) begin
    if (accept) begin
      job_slot_q    <= job_slot;
      job_send_q    <= job_send;
      job_seg_q     <= job_seg;
      job_beats_q   <= job_beats;
      job_crc_q     <= job_crc;
      job_eof_q     <= job_eof;
      job_frame_q   <= job_frame;
      job_refresh_q <= job_refresh;
      job_sendall_q <= job_sendall;
    end
  end

  // A slot goes back at once for a job without data or while the line is held, else
  // when its last data row is pushed. Holding the line also gives back the slot that
  // was being sent, or the tracker would wait for it forever.
  wire [1:0] job_slot_mask  = job_slot ? 2'b10 : 2'b01;
  wire [1:0] last_slot_mask = row_slot ? 2'b10 : 2'b01;
  wire       release_now    = accept & (~run | ~job_send);
  wire       release_last   = push_full & row_last;

  always @(posedge lclk) begin
    if (!l_rst_n) begin
      busy         <= 2'b00;
      slot_release <= 2'b00;
    end else if (!run) begin
      busy         <= 2'b00;
      slot_release <= busy | (accept ? job_slot_mask : 2'b00);
    end else begin
      busy         <= (busy & ~(release_last ? last_slot_mask : 2'b00)) |
                      (accept & job_send ? job_slot_mask : 2'b00);
      slot_release <= (release_now ? job_slot_mask : 2'b00) |
                      (release_last ? last_slot_mask : 2'b00);
    end
  end

  // Row register. It is cleared when empty, so a fill push sends a zero control row.
  always @(posedge lclk) begin
    if (data_load) begin
      for (k = 0; k < 64; k = k + 1) begin
        row[8*k +: 8] <= upper_mask[k] ? placed[8*k +: 8] : acc[8*k +: 8];
      end
    end else if (ctrl_load) begin
      row <= {4{ctrl_payload}};
    end else if (push_full || !run) begin
      row <= 512'd0;
    end
  end

  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      row_full  <= 1'b0;
      row_ctrl  <= 1'b1;
      row_last  <= 1'b0;
      row_slot  <= 1'b0;
    end else if (data_load) begin
      row_full  <= 1'b1;
      row_ctrl  <= 1'b0;
      row_last  <= s3_last;
      row_slot  <= job_slot_q;
    end else if (ctrl_load) begin
      row_full  <= 1'b1;
      row_ctrl  <= 1'b1;
      row_last  <= 1'b0;
    end else if (push_full) begin
      row_full  <= 1'b0;
      row_ctrl  <= 1'b1;
      row_last  <= 1'b0;
    end
  end

  // FIFO credit and fill decision
  //
  // A push in cycle p is counted by the group header check at p+2 or later. The fill
  // flop is set one cycle ahead for a cycle p in which the row register is empty and
  // every remaining push slot before the header (lead(p) - 1 of them) is needed to
  // reach four blocks. lead is the count of the cycle before p, hence the offsets.
  // pop arrives late, so both outcomes are formed and pop picks one at the end.
  wire       row_full_next = data_load | ctrl_load | (row_full & ~push_full);
  wire [3:0] used_kept     = used + {3'd0, push};
  wire [3:0] used_popped   = used_kept - 4'd1;
  wire [3:0] used_next     = pop ? used_popped : used_kept;
  wire [6:0] lead_kept     = {3'd0, used_kept} + {1'd0, lead};
  wire [6:0] lead_popped   = {3'd0, used_popped} + {1'd0, lead};
  wire       short_kept    = (lead_kept <= 7'd6) & (used_kept <= 4'd3);
  wire       short_popped  = (lead_popped <= 7'd6) & (used_popped <= 4'd3);
  wire       room_next     = pop ? (used_popped < DEPTH) : (used_kept < DEPTH);
  wire       fill_next     = ~row_full_next & (lead >= 6'd3) & (pop ? short_popped : short_kept);

  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      used      <= 4'd0;
      room      <= 1'b0;
      fill      <= 1'b0;
      lane_push <= 4'd0;
    end else begin
      used      <= used_next;
      room      <= room_next;
      fill      <= fill_next;
      lane_push <= {4{(row_full_next & room_next) | fill_next}};
    end
  end

  // packer issue, one beat per cycle
  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      issue_beat   <= 8'd0;
      issue_offset <= 6'd0;
      pending      <= 1'b0;
      s0_valid     <= 1'b0;
      rd_en        <= 1'b0;
    end else begin
      if (state == ST_HEAD) begin
        issue_beat   <= 8'd0;
        issue_offset <= 6'd0;
      end else if (issue) begin
        issue_beat   <= issue_beat + 8'd1;
        issue_offset <= issue_offset + 6'd15;
      end
      pending  <= (issue & complete_beat) | (pending & ~data_load);
      s0_valid <= issue;
      rd_en    <= issue & (issue_beat < job_beats_q);
    end
  end

  always @(posedge lclk) begin
    if (issue) begin
      rd_slot     <= job_slot_q;
      rd_row      <= issue_beat[6:0];
      s0_zero     <= ~(issue_beat < job_beats_q);
      s0_offset   <= issue_offset;
      s0_complete <= complete_beat;
      s0_last     <= issue_beat == 8'd127;
    end
  end

  // read data stage and beat register
  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  always @(posedge lclk) begin
    s1_zero     <= s0_zero;
    s1_offset   <= s0_offset;
    s1_complete <= s0_complete;
    s1_last     <= s0_last;
    s2_zero     <= s1_zero;
    s2_offset   <= s1_offset;
    s2_complete <= s1_complete;
    s2_last     <= s1_last;
    beat        <= rd_data[119:0];
  end

  // Shift by the byte offset within eight bytes, and make the byte masks of the
  // beat: write_mask covers its 15 bytes (wrapping into the next row), upper_mask
  // the bytes from its offset up to 63.
  always @(*) begin
    for (k = 0; k < 64; k = k + 1) begin
      byte_index    = k[5:0];
      mask_next[k]  = ((byte_index - s2_offset) < 6'd15) & s2_valid;
      upper_next[k] = byte_index >= s2_offset;
    end
  end

  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always @(posedge lclk) begin
    window      <= {56'd0, s2_zero ? 120'd0 : beat} << {s2_offset[2:0], 3'd0};
    write_mask  <= mask_next;
    upper_mask  <= upper_next;
    s3_complete <= s2_complete;
    s3_last     <= s2_last;
    s3_block    <= s2_offset[5:3];
  end

  // Place the 22-byte window at byte 8*s3_block of the ring. Each row byte has at
  // most three window bytes that can reach it.
  always @(*) begin
    placed = 512'd0;
    for (k = 0; k < 64; k = k + 1) begin
      for (m = 0; m < 8; m = m + 1) begin
        if (((k - 8 * m + 64) % 64) < 22) begin
          if (s3_block == m[2:0]) begin
            placed[8*k +: 8] = window[8*((k - 8 * m + 64) % 64) +: 8];
          end
        end
      end
    end
  end

  always @(posedge lclk) begin
    for (k = 0; k < 64; k = k + 1) begin
      if (write_mask[k]) begin
        acc[8*k +: 8] <= placed[8*k +: 8];
      end
    end
  end

endmodule

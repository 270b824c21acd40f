// Line control common to the four lanes: link start, FEC frame and group position,
// and the pointers of the pacing FIFOs. Every lane sees the same word slots, so one
// copy of this state steers them all. Pipeline: T0 decides the slot, the pacing FIFO
// forms the lane word in T1, the encoder in T2 and the staging write sees it in T3.
module dptx_linectl #(
  parameter PACE_DEPTH = 8,
  parameter START_LEAD = 8
) (
  input  wire                  lclk,
  input  wire                  l_rst_n,
  input  wire                  cfg_link_en,
  input  wire                  hclk_phase,
  input  wire                  push,

  output reg                   run,
  output reg  [5:0]            lead,
  output reg                   ev_underflow,

  output reg  [PACE_DEPTH-1:0] write_sel,
  output reg  [PACE_DEPTH-1:0] head_sel,
  output reg                   lane_hdr,
  output reg                   lane_load,
  output reg                   lane_shift,
  output reg                   lane_idle_hdr,

  output reg                   enc_data,
  output reg                   enc_parity,
  output wire                  stage_word
);

  localparam [7:0] DATA_WORDS = 8'd194;
  localparam [7:0] LAST_WORD  = 8'd197;
  localparam [5:0] LAST_GROUP_WORD = 6'd32;

  // Word 0 of the first FEC frame reaches the staging write START_LEAD + 3 cycles
  // after the start, and it must land in an even (SRAM 0) cycle, which has
  // hclk_phase = 1. We start in the cycle whose phase makes that true.
  localparam START_PHASE = (START_LEAD % 2 == 0) ? 1'b1 : 1'b0;

  reg                  flow;
  reg [7:0]            fec_word;
  reg [5:0]            group_word;
  reg                  group_idle;
  reg [3:0]            level;
  reg                  write_q;
  reg [PACE_DEPTH-1:0] tail_sel;
  reg                  slot_data;
  reg                  slot_parity;

  // slot of this cycle
  wire word        = flow | (run & (lead == 6'd0));
  wire data_slot   = word & (fec_word < DATA_WORDS);
  wire parity_slot = word & ~(fec_word < DATA_WORDS);
  wire header      = data_slot & (group_word == 6'd0);
  wire block_start = data_slot & (group_word[2:0] == 3'd1);
  wire enough      = level >= 4'd4;

  function [PACE_DEPTH-1:0] rotate;
    input [PACE_DEPTH-1:0] sel;
    begin
      rotate = {sel[PACE_DEPTH-2:0], sel[PACE_DEPTH-1]};
    end
  endfunction

  // link start
  always @(posedge lclk) begin
    if (!l_rst_n) begin
      run <= 1'b0;
    end else begin
      run <= cfg_link_en & (run | (hclk_phase == START_PHASE));
    end
  end

  // position in the FEC frame and the group
  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      flow       <= 1'b0;
      fec_word   <= 8'd0;
      group_word <= 6'd0;
      group_idle <= 1'b0;
      lead       <= START_LEAD[5:0];
    end else begin
      flow <= word;
      if (word) begin
        fec_word <= (fec_word == LAST_WORD) ? 8'd0 : fec_word + 8'd1;
      end
      if (data_slot) begin
        group_word <= (group_word == LAST_GROUP_WORD) ? 6'd0 : group_word + 6'd1;
      end
      if (header) begin
        group_idle <= ~enough;
      end

      // the next header is 33 data words on, plus 4 parity words if a frame ends first
      if (lead == 6'd0) begin
        lead <= (fec_word <= DATA_WORDS - 8'd34) ? 6'd32 : 6'd36;
      end else begin
        lead <= lead - 6'd1;
      end
    end
  end

  // lane word selection for T1
  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      lane_hdr      <= 1'b0;
      lane_load     <= 1'b0;
      lane_shift    <= 1'b0;
      lane_idle_hdr <= 1'b0;
      ev_underflow  <= 1'b0;
    end else begin
      lane_hdr      <= header & enough;
      lane_idle_hdr <= header & ~enough;
      lane_load     <= block_start & ~group_idle;
      lane_shift    <= data_slot & ~header & ~block_start & ~group_idle;
      ev_underflow  <= header & ~enough;
    end
  end

  // FIFO pointers, a block is freed when its first payload word is read
  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      head_sel  <= {{(PACE_DEPTH-1){1'b0}}, 1'b1};
      tail_sel  <= {{(PACE_DEPTH-1){1'b0}}, 1'b1};
      write_sel <= {PACE_DEPTH{1'b0}};
      write_q   <= 1'b0;
      level     <= 4'd0;
    end else begin
      if (lane_load) begin
        head_sel <= rotate(head_sel);
      end
      if (push) begin
        tail_sel <= rotate(tail_sel);
      end
      write_sel <= push ? tail_sel : {PACE_DEPTH{1'b0}};
      write_q   <= push;
      level     <= level + {3'd0, write_q} - {3'd0, lane_load};
    end
  end

  // slot type for the encoder (T2) and the staging write (T3)
  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      slot_data   <= 1'b0;
      slot_parity <= 1'b0;
      enc_data    <= 1'b0;
      enc_parity  <= 1'b0;
    end else begin
      slot_data   <= data_slot;
      slot_parity <= parity_slot;
      enc_data    <= slot_data;
      enc_parity  <= slot_parity;
    end
  end

  assign stage_word = enc_data | enc_parity;

endmodule

// Line control common to the four lanes: link start, FEC frame and group position,
// and the pointers of the pacing FIFOs. Every lane sees the same word slots, so one
// copy of this state steers them all. Pipeline: T0 decides the slot, the pacing FIFO
// forms the lane word in T1, the encoder in T2 and the staging write sees it in T3.
// The controls that fan out into the lanes leave as copies, one per half lane for
// the FIFOs and one per lane for the encoders, each loaded exactly as the others.
module dptx_linectl #(
  parameter PACE_DEPTH = 8,
  parameter START_LEAD = 8
) (
  input  wire                    lclk,
  input  wire                    l_rst_n,
  input  wire                    cfg_link_en,
  input  wire                    hclk_phase,
  input  wire                    push,

  output reg                     run,
  output reg  [5:0]              lead,
  output reg                     ev_underflow,

  // FIFO controls as copies, 2n and 2n+1 for the two halves of lane n
  output reg  [8*PACE_DEPTH-1:0] write_sel,
  output reg  [8*PACE_DEPTH-1:0] head_sel,
  output reg  [3:0]              lane_hdr,
  output reg  [7:0]              lane_load,
  output reg  [7:0]              lane_shift,
  output reg  [3:0]              lane_idle_hdr,
  output reg                     pop,

  output reg  [3:0]              enc_data,
  output reg  [3:0]              enc_parity,
  output reg                     stage_word
);

  localparam [7:0] DATA_WORDS = 8'd194;
  localparam [7:0] LAST_WORD  = 8'd197;
  localparam [5:0] LAST_GROUP_WORD = 6'd32;

  // Word 0 of the first FEC frame reaches the staging write START_LEAD + 3 cycles
  // after the start, and it must land in an even (SRAM 0) cycle, which has
  // hclk_phase = 1. We start in the cycle whose phase makes that true.
  localparam START_PHASE = (START_LEAD % 2 == 0) ? 1'b1 : 1'b0;

  reg                  flow;
  reg                  load;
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

  // lane word selection for T1, with copies for the pointers and the framer
  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      lane_hdr      <= 4'd0;
      lane_load     <= 8'd0;
      lane_shift    <= 8'd0;
      lane_idle_hdr <= 4'd0;
      load          <= 1'b0;
      pop           <= 1'b0;
      ev_underflow  <= 1'b0;
    end else begin
      lane_hdr      <= {4{header & enough}};
      lane_idle_hdr <= {4{header & ~enough}};
      lane_load     <= {8{block_start & ~group_idle}};
      lane_shift    <= {8{data_slot & ~header & ~block_start & ~group_idle}};
      load          <= block_start & ~group_idle;
      pop           <= block_start & ~group_idle;
      ev_underflow  <= header & ~enough;
    end
  end

  // FIFO pointers, a block is freed when its first payload word is read
  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      head_sel  <= {8{{(PACE_DEPTH-1){1'b0}}, 1'b1}};
      tail_sel  <= {{(PACE_DEPTH-1){1'b0}}, 1'b1};
      write_sel <= {8*PACE_DEPTH{1'b0}};
      write_q   <= 1'b0;
      level     <= 4'd0;
    end else begin
      if (load) begin
        head_sel <= {8{rotate(head_sel[PACE_DEPTH-1:0])}};
      end
      if (push) begin
        tail_sel <= rotate(tail_sel);
      end
      write_sel <= push ? {8{tail_sel}} : {8*PACE_DEPTH{1'b0}};
      write_q   <= push;
      level     <= level + {3'd0, write_q} - {3'd0, load};
    end
  end

  // slot type for the encoder (T2) and the staging write (T3)
  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      slot_data   <= 1'b0;
      slot_parity <= 1'b0;
      enc_data    <= 4'd0;
      enc_parity  <= 4'd0;
      stage_word  <= 1'b0;
    end else begin
      slot_data   <= data_slot;
      slot_parity <= parity_slot;
      enc_data    <= {4{slot_data}};
      enc_parity  <= {4{slot_parity}};
      stage_word  <= slot_data | slot_parity;
    end
  end

endmodule

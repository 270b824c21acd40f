// Pixel ingest: takes 120-bit beats, writes one beat a row into the open segment
// slot and keeps the slot's CRC-16. A slot closes after its 128th beat or after a
// px_eof beat, and a px_sof beat that finds the slot partly filled first closes it
// and goes to row 0 of the other slot one cycle later. px_ready is registered and
// predicts whether the held beat leaves at the next edge, so one input register is
// enough.
module dptx_ingest (
  input  wire         clk,
  input  wire         rst_n,

  // pixel stream
  input  wire         px_valid,
  output wire         px_ready,
  input  wire [119:0] px_data,
  input  wire         px_sof,
  input  wire         px_eof,

  // segment buffer write side
  input  wire [1:0]   slot_own,
  output wire         wr_en,
  output wire         wr_slot,
  output wire [6:0]   wr_row,
  output wire [127:0] wr_data,
  output wire         close_valid,
  output wire         close_slot,
  output wire [7:0]   close_beats,
  output wire         close_sof,
  output wire         close_eof,
  output wire [15:0]  close_crc
);

  // CRC-16, polynomial 0x1021, beat bit 119 first
  // Every bit of the CRC after a beat is a fixed XOR of the 16 CRC bits before it
  // and the 120 beat bits. We run the serial update on masks at elaboration and
  // build each bit as one balanced XOR tree, because the serial form is a chain
  // of about 34 gates.
  function [135:0] crc_mask;
    input integer index;
    integer i;
    integer j;
    reg [16*136-1:0] masks;
    reg [135:0]      feedback;
    begin
      for (j = 0; j < 16; j = j + 1) begin
        masks[136*j +: 136] = 136'd1 << (120 + j);
      end
      for (i = 119; i >= 0; i = i - 1) begin
        feedback = masks[136*15 +: 136] ^ (136'd1 << i);
        masks = {masks[136*15-1:0], 136'd0};
        masks[136*0 +: 136]  = masks[136*0 +: 136] ^ feedback;
        masks[136*5 +: 136]  = masks[136*5 +: 136] ^ feedback;
        masks[136*12 +: 136] = masks[136*12 +: 136] ^ feedback;
      end
      crc_mask = masks[136*index +: 136];
    end
  endfunction

  // input register
  reg         beat_valid;
  reg [119:0] beat_data;
  reg         beat_sof;
  reg         beat_eof;
  reg         ready_q;

  // open slot
  reg         slot;
  reg [6:0]   count;
  reg         slot_sof;
  reg [15:0]  crc;

  wire accept   = px_valid & ready_q;
  wire partial  = (count != 7'd0);
  wire split    = beat_valid & beat_sof & partial;
  wire consume  = beat_valid & slot_own[slot] & ~split;
  wire last     = beat_eof | (count == 7'd127);
  wire finish   = consume & last;

  // crc holds the initial value while the slot is empty, which keeps the row
  // count out of the CRC path
  wire [135:0] crc_terms = {crc, beat_data};
  wire [15:0]  crc_next;
  wire         first_sof = partial ? slot_sof : beat_sof;

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_crc
      localparam [135:0] CRC_MASK = crc_mask(bit_index);
      assign crc_next[bit_index] = ^(crc_terms & CRC_MASK);
    end
  endgenerate

  // next state of the slot and the input register, for the ready prediction
  wire       closing    = split | finish;
  wire       slot_next  = closing ? ~slot : slot;
  wire [6:0] count_next = closing ? 7'd0 : (consume ? count + 7'd1 : count);
  wire       held_next  = accept | (beat_valid & ~consume);
  wire       sof_next   = accept ? px_sof : beat_sof;
  wire [1:0] close_mask = closing ? (slot ? 2'b10 : 2'b01) : 2'b00;
  wire [1:0] own_next   = slot_own & ~close_mask;
  wire       ready_next = ~held_next | (own_next[slot_next] & ~(sof_next & (count_next != 7'd0)));

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      ready_q    <= 1'b0;
      slot       <= 1'b0;
      count      <= 7'd0;
      crc        <= 16'hFFFF;
    end else begin
      beat_valid <= held_next;
      ready_q    <= ready_next;
      slot       <= slot_next;
      count      <= count_next;
      if (closing)
        crc <= 16'hFFFF;
      else if (consume)
        crc <= crc_next;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      beat_data <= px_data;
      beat_sof  <= px_sof;
      beat_eof  <= px_eof;
    end
    if (consume)
      slot_sof <= first_sof;
  end

  // row write, flags in bits 127:120
  assign wr_en   = consume;
  assign wr_slot = slot;
  assign wr_row  = count;
  assign wr_data = {6'd0, beat_eof, beat_sof, beat_data};

  // slot descriptor
  assign close_valid = closing;
  assign close_slot  = slot;
  assign close_beats = split ? {1'b0, count} : {1'b0, count} + 8'd1;
  assign close_sof   = split ? slot_sof : first_sof;
  assign close_eof   = split ? 1'b0 : beat_eof;
  assign close_crc   = split ? crc : crc_next;

  assign px_ready = ready_q & rst_n;

endmodule

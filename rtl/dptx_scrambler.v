// Lane scrambler: payload XOR keystream, registered on its way into the pacing FIFO.
// The 23-bit LFSR steps once per payload bit, so a written block moves it 128 steps
// in one cycle. Every keystream bit and every bit of the next state is a fixed XOR
// of state bits, so we derive those masks at elaboration and build each bit as one
// balanced XOR tree. Headers pass in the clear. Copies of the state feed the upper
// three quarters of the keystream, so that no state flop drives more than about 20
// XOR inputs.
module dptx_scrambler #(
  parameter [22:0] SEED = 23'h1DBFBC
) (
  input  wire         lclk,
  input  wire         l_rst_n,
  input  wire         run,
  input  wire         push,
  input  wire         push_ctrl,
  input  wire [127:0] push_payload,
  output reg  [131:0] block
);

  localparam [3:0] HDR_DATA = 4'h3;
  localparam [3:0] HDR_CTRL = 4'hC;

  // state bits that bit `index` of the LFSR depends on after `steps` steps
  function [22:0] lfsr_mask;
    input integer steps;
    input integer index;
    integer s;
    integer j;
    reg [23*23-1:0] masks;
    reg [22:0] feedback;
    begin
      for (j = 0; j < 23; j = j + 1) begin
        masks[23*j +: 23] = 23'd1 << j;
      end
      for (s = 0; s < steps; s = s + 1) begin
        feedback = masks[23*22 +: 23] ^ masks[23*20 +: 23] ^ masks[23*17 +: 23] ^
                   masks[23*14 +: 23] ^ masks[23*6 +: 23] ^ masks[23*1 +: 23];
        masks = {masks[23*22-1:0], feedback};
      end
      lfsr_mask = masks[23*index +: 23];
    end
  endfunction

  reg  [22:0]  state;
  reg  [22:0]  state_copy [1:3];
  wire [22:0]  state_next;
  wire [127:0] keystream;

  genvar i;

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_key_first
      localparam [22:0] KEY_MASK = lfsr_mask(i, 22);
      assign keystream[i] = ^(state & KEY_MASK);
    end
    for (i = 32; i < 128; i = i + 1) begin : g_key
      localparam [22:0] KEY_MASK = lfsr_mask(i, 22);
      assign keystream[i] = ^(state_copy[i / 32] & KEY_MASK);
    end
    for (i = 0; i < 23; i = i + 1) begin : g_next
      localparam [22:0] NEXT_MASK = lfsr_mask(128, i);
      assign state_next[i] = ^(state & NEXT_MASK);
    end
  endgenerate

  // Seed while the line is held. The copies load exactly as state does, so they
  // never part from it.
  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      state         <= SEED;
      state_copy[1] <= SEED;
      state_copy[2] <= SEED;
      state_copy[3] <= SEED;
    end else if (push) begin
      state         <= state_next;
      state_copy[1] <= state_next;
      state_copy[2] <= state_next;
      state_copy[3] <= state_next;
    end
  end

  // The block loads in every cycle, because the FIFO writes it only in the cycle
  // after a push. That keeps push off the 132 block flops.
  always @(posedge lclk) begin
    block <= {push_ctrl ? HDR_CTRL : HDR_DATA, push_payload ^ keystream};
  end

endmodule

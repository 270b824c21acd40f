// Pacing FIFO of one lane: PACE_DEPTH blocks of {header, payload} in flops and the
// serializer that sends them as 16-bit lane words. The serializer copies a block at
// its first payload word, which frees the entry, and sends the other seven words
// from its own register. Pointers and slot decisions come from the line control,
// in two copies each: copy 0 steers the header, payload bits 63:0 and the lane
// word, copy 1 payload bits 127:64.
// An entry holds its value between writes, so each of its groups of 16 to 20
// flops takes its clock from a gate that its write select opens: eight gates an
// entry, each small enough to stand in for a leaf buffer of the clock tree
// (plan, Power). scan_en opens every gate, so that shift clocks every flop.
module dptx_pacefifo #(
  parameter PACE_DEPTH = 8
) (
  input  wire                    lclk,
  input  wire                    scan_en,

  input  wire [2*PACE_DEPTH-1:0] write_sel,
  input  wire [131:0]            write_block,

  input  wire [2*PACE_DEPTH-1:0] head_sel,
  input  wire                    lane_hdr,
  input  wire [1:0]              lane_load,
  input  wire [1:0]              lane_shift,
  input  wire                    lane_idle_hdr,
  output reg  [15:0]             word
);

  wire [131:0] entry [0:PACE_DEPTH-1];
  reg [111:0] serial;

  reg [127:0] head_payload;
  reg [15:0]  header_word;

  integer i;
  integer k;

  // entry writes
  // Group 0 is the header with payload bits 15:0, groups 1 to 3 payload bits
  // 63:16 (write select i), groups 4 to 7 payload bits 127:64 (write select
  // PACE_DEPTH + i).
  genvar e, g;
  generate
    for (e = 0; e < PACE_DEPTH; e = e + 1) begin : g_entry
      wire [7:0]   gclk;
      reg  [131:0] data;

      for (g = 0; g < 8; g = g + 1) begin : g_group
        dptx_clkgate u_gate (
          .clk     (lclk),
          .en      (write_sel[g < 4 ? e : PACE_DEPTH + e]),
          .scan_en (scan_en),
          .gclk    (gclk[g])
        );
      end

      always @(posedge gclk[0]) begin
        data[131:128] <= write_block[131:128];
        data[15:0]    <= write_block[15:0];
      end
      for (g = 1; g < 8; g = g + 1) begin : g_load
        always @(posedge gclk[g]) begin
          data[16*g +: 16] <= write_block[16*g +: 16];
        end
      end

      assign entry[e] = data;
    end
  endgenerate

  // head block and the headers of the next four
  always @(*) begin
    head_payload = 128'd0;
    header_word  = 16'd0;
    for (i = 0; i < PACE_DEPTH; i = i + 1) begin
      head_payload[63:0]   = head_payload[63:0] | (entry[i][63:0] & {64{head_sel[i]}});
      head_payload[127:64] = head_payload[127:64] | (entry[i][127:64] & {64{head_sel[PACE_DEPTH + i]}});
      for (k = 0; k < 4; k = k + 1) begin
        header_word[4*k +: 4] = header_word[4*k +: 4] |
                                (entry[(i + k) % PACE_DEPTH][131:128] & {4{head_sel[i]}});
      end
    end
  end

  // lane word and serializer
  always @(posedge lclk) begin
    if (lane_hdr) begin
      word <= header_word;
    end else if (lane_load[0]) begin
      word <= head_payload[15:0];
    end else if (lane_shift[0]) begin
      word <= serial[15:0];
    end else begin
      word <= {16{lane_idle_hdr}};
    end

    if (lane_load[0]) begin
      serial[47:0] <= head_payload[63:16];
    end else if (lane_shift[0]) begin
      serial[47:0] <= serial[63:16];
    end

    if (lane_load[1]) begin
      serial[111:48] <= head_payload[127:64];
    end else if (lane_shift[1]) begin
      serial[111:48] <= {16'd0, serial[111:64]};
    end
  end

endmodule

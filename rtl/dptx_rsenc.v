// RS(198,194) encoder of one lane: codeword A on the low byte, B on the high byte.
// Each cycle of a data word moves both remainder registers one symbol, and the four
// parity words then shift them out from the x^3 coefficient down. This loop has to
// close in one lclk cycle.
module dptx_rsenc (
  input  wire        lclk,
  input  wire        l_rst_n,
  input  wire        run,
  input  wire        enc_data,
  input  wire        enc_parity,
  input  wire [15:0] word_in,
  output reg  [15:0] word_out
);

  // g(x) = (x+1)(x+a)(x+a^2)(x+a^3) = x^4 + 0x0F x^3 + 0x36 x^2 + 0x78 x + 0x40
  localparam [7:0] G3 = 8'h0F;
  localparam [7:0] G2 = 8'h36;
  localparam [7:0] G1 = 8'h78;
  localparam [7:0] G0 = 8'h40;

  reg [7:0] a3;
  reg [7:0] a2;
  reg [7:0] a1;
  reg [7:0] a0;
  reg [7:0] b3;
  reg [7:0] b2;
  reg [7:0] b1;
  reg [7:0] b0;

  wire [7:0] feed_a = word_in[7:0] ^ a3;
  wire [7:0] feed_b = word_in[15:8] ^ b3;

  // product in GF(2^8) with field polynomial 0x11D
  function [7:0] gf_mul;
    input [7:0] x;
    input [7:0] y;
    integer n;
    reg [7:0] p;
    reg [7:0] t;
    begin
      p = 8'd0;
      t = x;
      for (n = 0; n < 8; n = n + 1) begin
        if (y[n]) begin
          p = p ^ t;
        end
        t = {t[6:0], 1'b0} ^ (t[7] ? 8'h1D : 8'h00);
      end
      gf_mul = p;
    end
  endfunction

  always @(posedge lclk) begin
    if (!l_rst_n || !run) begin
      {a3, a2, a1, a0} <= 32'd0;
      {b3, b2, b1, b0} <= 32'd0;
    end else if (enc_data) begin
      a3 <= a2 ^ gf_mul(feed_a, G3);
      a2 <= a1 ^ gf_mul(feed_a, G2);
      a1 <= a0 ^ gf_mul(feed_a, G1);
      a0 <= gf_mul(feed_a, G0);
      b3 <= b2 ^ gf_mul(feed_b, G3);
      b2 <= b1 ^ gf_mul(feed_b, G2);
      b1 <= b0 ^ gf_mul(feed_b, G1);
      b0 <= gf_mul(feed_b, G0);
    end else if (enc_parity) begin
      {a3, a2, a1, a0} <= {a2, a1, a0, 8'd0};
      {b3, b2, b1, b0} <= {b2, b1, b0, 8'd0};
    end
  end

  always @(posedge lclk) begin
    word_out <= enc_parity ? {b3, a3} : word_in;
  end

endmodule

// Pulse-width watch on one gated clock pin of the timed runs
`timescale 1ns/1ps

package gls_glitch_count;
  int watched;
  int toggled;
  int pulses;
  int unknown;
endpackage

module gls_glitch_watch #(
  parameter string PIN = "",
  parameter longint BOUND_PS = 0,
  parameter longint SETTLE_PS = 0
) (
  input wire clock
);

  longint last_ps = -1;
  logic level = 1'bx;
  bit toggled = 0;

  function automatic string level_name(logic value);
    return value === 1'b1 ? "high" : value === 1'b0 ? "low" : "unknown";
  endfunction

  initial gls_glitch_count::watched++;

  // A pulse counts from one change of the pin to the next. Only pulses that
  // start after the settling time are judged, like the timing checks.
  always @(clock) begin
    longint now_ps;
    now_ps = longint'($realtime * 1000.0);
    if (last_ps >= SETTLE_PS && !toggled) begin
      toggled = 1;
      gls_glitch_count::toggled++;
    end
    if (last_ps >= SETTLE_PS && now_ps - last_ps < BOUND_PS) begin
      gls_glitch_count::pulses++;
      if (gls_glitch_count::pulses <= 20)
        $display("gls glitch: %s %s for %0d ps from %0d ps", PIN, level_name(level), now_ps - last_ps, last_ps);
    end
    if (now_ps >= SETTLE_PS && $isunknown(clock) && !$isunknown(level))
      gls_glitch_count::unknown++;
    last_ps = now_ps;
    level = clock;
  end

endmodule

module gls_glitch_summary #(
  parameter longint BOUND_PS = 0
);

  final $display("gls glitch: %0d clock pins watched, %0d toggled, %0d pulses shorter than %0d ps, %0d unknown",
                 gls_glitch_count::watched, gls_glitch_count::toggled, gls_glitch_count::pulses, BOUND_PS,
                 gls_glitch_count::unknown);

endmodule

// Reset port edges of the timed runs, for the timing-check filter
module gls_resets (
  input wire lrst_n,
  input wire pxrst_n,
  input wire frst_n
);

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  always @(negedge lrst_n) $display("gls reset: lrst_n falls at %0d ps", now_ps());
  always @(negedge pxrst_n) $display("gls reset: pxrst_n falls at %0d ps", now_ps());
  always @(negedge frst_n) $display("gls reset: frst_n falls at %0d ps", now_ps());

endmodule

bind longridge_dptx_tb gls_resets u_gls_resets (
  .lrst_n  (lrst_n),
  .pxrst_n (pxrst_n),
  .frst_n  (frst_n)
);

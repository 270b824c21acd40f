`timescale 1ns/1ps

// Clock edges and SRAM enables of a bench run, for the power record
module power_monitor;

  longint from_ps = 0;
  longint measure_ps = -1;
  string counts_path = "power_counts.txt";
  int file;
  bit counting = 0;
  realtime started;

  initial begin
    void'($value$plusargs("power_from_ps=%d", from_ps));
    void'($value$plusargs("power_counts=%s", counts_path));
    file = $fopen(counts_path, "w");
    if (file == 0)
      $fatal(1, "power_monitor: cannot write %s", counts_path);
    $fdisplay(file, "# written by tests/power_monitor.sv: clock edges and SRAM enables of one bench run");
    #(from_ps * 1ps);
    counting = 1;
    started = $realtime;
  end

  // the bench's own measurement start, if the run has one
  always @(posedge longridge_dptx_tb.px_measure)
    if (measure_ps < 0)
      measure_ps = longint'($realtime * 1000.0);

  // clock domains
  longint lclk_edges = 0;
  longint hclk_edges = 0;
  longint pxclk_edges = 0;
  longint fclk_edges = 0;

  always @(posedge longridge_dptx_tb.dut.u_clkrst.lclk_g) if (counting) lclk_edges++;
  always @(posedge longridge_dptx_tb.dut.u_clkrst.hclk_g) if (counting) hclk_edges++;
  always @(posedge longridge_dptx_tb.dut.u_clkrst.pxclk_g) if (counting) pxclk_edges++;
  always @(posedge longridge_dptx_tb.dut.u_clkrst.fclk_g) if (counting) fclk_edges++;

  final begin
    $fdisplay(file, "window_ps %0d %0d", longint'(started * 1000.0), longint'($realtime * 1000.0));
    if (measure_ps < 0)
      $fdisplay(file, "measure_ps none");
    else
      $fdisplay(file, "measure_ps %0d", measure_ps);
    $fdisplay(file, "edges lclk %0d", lclk_edges);
    $fdisplay(file, "edges hclk %0d", hclk_edges);
    $fdisplay(file, "edges pxclk %0d", pxclk_edges);
    $fdisplay(file, "edges fclk %0d", fclk_edges);
    $fflush(file);
  end

  // SRAM ports
  bind fakeram_256x128 power_enable_count #("clk", "ce_in") u_power_clk (.clk(clk), .enable(ce_in));
  bind fakeregfile_128x64 power_enable_count #("wclk", "wen_in") u_power_wclk (.clk(wclk), .enable(wen_in));
  bind fakeregfile_128x64 power_enable_count #("rclk", "ren_in") u_power_rclk (.clk(rclk), .enable(ren_in));
  bind fakeregfile_64x64 power_enable_count #("wclk", "wen_in") u_power_wclk (.clk(wclk), .enable(wen_in));
  bind fakeregfile_64x64 power_enable_count #("rclk", "ren_in") u_power_rclk (.clk(rclk), .enable(ren_in));

endmodule

// Edges of one SRAM clock pin, and those with the port enabled
module power_enable_count #(
  parameter string CLOCK = "clk",
  parameter string ENABLE = "ce_in"
) (
  input wire clk,
  input wire enable
);

  longint edges = 0;
  longint enabled = 0;

  // The enable is read in the same event as the SRAM model reads it, so on a
  // derived clock the count follows the model and not the preponed value.
  always @(posedge clk)
    if (power_monitor.counting) begin
      edges++;
      if (enable === 1'b1)
        enabled++;
    end

  final begin
    $fdisplay(power_monitor.file, "enable %m %s %s %0d %0d", CLOCK, ENABLE, enabled, edges);
    $fflush(power_monitor.file);
  end

endmodule

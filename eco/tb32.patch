Restart bench: the restart cases, at the end of fabric or alone as restart, and a line that stops at a LINK_EN clear, made by diff -u from tb/ with eco/tb.patch and eco/tb13.patch applied
--- a/tb/dptx_line_rx.sv
+++ b/tb/dptx_line_rx.sv
@@ -23,6 +23,10 @@
   bit running = 0;
   bit seen_zero = 0;
 
+  // Set by the bench while LINK_EN is clear. The line may then stop, and
+  // its first zero word ends it.
+  bit stop_allowed = 0;
+
   // line position, common to all lanes
   int fec_pos = 0;
   int group_pos = 0;
@@ -208,6 +212,15 @@
         zero = 0;
     end
 
+    // link stop: the FEC frame in flight is cut short
+    if (running && zero && stop_allowed) begin
+      running = 0;
+      seen_zero = 1;
+      in_segment = 0;
+      push(EV_LINE_STOP, 128'h0);
+      return;
+    end
+
     // link start: the first non-zero word after an all-zero one is word 0
     if (!running) begin
       if (!lrst_n)
--- a/tb/dptx_tb_pkg.sv
+++ b/tb/dptx_tb_pkg.sv
@@ -57,6 +57,7 @@
   localparam int EV_FRAME_END = 3;
   localparam int EV_LINE_START = 4;
   localparam int EV_LINE_RESET = 5;
+  localparam int EV_LINE_STOP = 6;
 
   typedef struct packed {
     logic [3:0]  kind;
--- a/tb/longridge_dptx_tb.sv
+++ b/tb/longridge_dptx_tb.sv
@@ -872,7 +872,10 @@
           link_enable_time = now_ps();
           cause_close(cause_enable);
           cause_enable = -1;
+          u_rx.stop_allowed = 0;
         end
+        if (!data[0] && link_enable_time != NEVER)
+          link_hold(start);
         if (data[1])
           cause_span(start, now_ps());
 
@@ -951,6 +954,10 @@
   int unsigned watch_from = 0;
   bit watch_sent = 0;
 
+  // line events as the scoreboard takes them, while line_logging is set
+  bit line_logging = 0;
+  line_event_t line_log[$];
+
   // send-all as predicted at each frame start, by index into frames
   int predicted_sendall [int];
 
@@ -989,6 +996,7 @@
       EV_FRAME_END: return $sformatf("frame end %0d (%0d segments)", line_event.frame, line_event.seg);
       EV_LINE_START: return "line start";
       EV_LINE_RESET: return "line reset";
+      EV_LINE_STOP: return "line stop";
       default: return $sformatf("event %0d", line_event.kind);
     endcase
   endfunction
@@ -1267,11 +1275,13 @@
       for (int beat = 0; beat < SEGMENT_BEATS; beat++)
         su_beats[beat] = u_rx.beats.pop_front();
     last_event_time = now_ps();
+    if (line_logging)
+      line_log.push_back(line_event);
     if (verbose)
       $display("%0.3f ns: line %s, slot %0d of %0d, phase %0d", $realtime, event_text(line_event), sb_pointer, slots.size(),
                sb_phase);
     case (int'(line_event.kind))
-      EV_LINE_RESET: begin
+      EV_LINE_RESET, EV_LINE_STOP: begin
         while (sb_pointer < slots.size())
           slot_done();
         previous_frame = -1;
@@ -1400,6 +1410,40 @@
         drop_maybe = 1;
   endtask
 
+  // LINK_EN cleared at start. The line stops, the slots in flight may or may
+  // not reach it, and the tracker drops every slot until the first px_sof after
+  // LINK_EN is set again. Those drops set nothing, and send-all stays armed.
+  task automatic link_hold(input longint start);
+    slot_t slot;
+    frame_t frame;
+    step("LINK_EN cleared");
+    u_rx.stop_allowed = 1;
+    link_request_time = NEVER;
+    link_enable_time = NEVER;
+    if (cause_enable < 0) begin
+      cause_enable = cause_open(1);
+      cause_low[cause_enable] = start;
+    end
+    for (int i = sb_pointer; i < slots.size(); i++) begin
+      slot = slots[i];
+      slot.kind = SLOT_MAY;
+      slots[i] = slot;
+    end
+    if (current_frame >= 0) begin
+      frame = frames[current_frame];
+      frame.may = 1;
+      frames[current_frame] = frame;
+    end
+
+    // the open slot goes on as a drop
+    if (!dropping)
+      drop_count = current_count;
+    current_count = 0;
+    dropping = 1;
+    drop_maybe = 0;
+    drop_counts = 0;
+  endtask
+
   task automatic lrst_assert();
     step("lrst_n asserted");
 
@@ -2978,6 +3022,488 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // restart: frame numbers, frame state and counters across lrst_n, LINK_EN
+  // clears and pxrst_n
+
+  real lclk_ns = 0.8;
+  real px_ns = 1.6667;
+  int write_latency = 1;
+
+  // the first hclk edge from at_ps on, counted as hclk_edges counts them
+  function automatic int unsigned edge_after(input longint at_ps);
+    real ahead;
+    ahead = (at_ps / 1000.0 - axi_rise) / (2.0 * lclk_ns);
+    return hclk_edges + (ahead > 0.0 ? int'($ceil(ahead)) : 0);
+  endfunction
+
+  function automatic longint lclk_ps(input int cycles);
+    return longint'(cycles * lclk_ns * 1000.0);
+  endfunction
+
+  function automatic real lclk_cycles(input longint from_ps, input longint to_ps);
+    return (to_ps - from_ps) / (lclk_ns * 1000.0);
+  endfunction
+
+  // when slot k of a frame closes, with px_valid high from its px_sof beat at sof_ps
+  function automatic longint close_ps(input longint sof_ps, input int k);
+    return sof_ps + longint'((SEGMENT_BEATS * (k + 1) - 1) * px_ns * 1000.0);
+  endfunction
+
+  // The clocks' periods as the simulator runs them, each half period rounded to
+  // the picosecond. The planned writes are hundreds of cycles ahead.
+  task automatic clocks_measure();
+    realtime from;
+    @(posedge lclk);
+    from = $realtime;
+    @(posedge lclk);
+    lclk_ns = $realtime - from;
+    @(posedge pxclk);
+    from = $realtime;
+    @(posedge pxclk);
+    px_ns = $realtime - from;
+  endtask
+
+  // A write that takes effect, where s_axi_bvalid rises, at the first hclk edge
+  // from at_ps on. Only a write under every strobe bit reaches the register model.
+  task automatic write_from(input longint at_ps, input logic [11:0] address, input logic [31:0] data,
+                            input logic [3:0] strobe, output longint effect_ps);
+    logic [1:0] response;
+    int unsigned edge_taken;
+    int unsigned target;
+    bit aborted;
+    longint start;
+    target = edge_after(at_ps) - write_latency;
+    to_edge(target - 1);
+    start = now_ps();
+    axi_immediate = 1;
+    axi_write_full(address, data, strobe, response, edge_taken, aborted);
+    effect_ps = longint'((axi_rise - 2.0 * lclk_ns) * 1000.0);
+    step($sformatf("write of %h to %h under %b planned from %0.3f ns, effect at %0.3f ns", data, address, strobe,
+                   at_ps / 1000.0, effect_ps / 1000.0));
+    if (aborted || edge_taken != target || response !== RESP_OKAY)
+      fail($sformatf("write of %h to %h under strobes %b taken at hclk edge %0d with %b, planned for %0d", data, address,
+                     strobe, edge_taken, response, target));
+    if (strobe == 4'hF)
+      note_write(address, data, start);
+  endtask
+
+  task automatic read_from(input longint at_ps, input logic [11:0] address, output logic [31:0] data);
+    read_at(edge_after(at_ps), address, data);
+  endtask
+
+  task automatic hclk_wait(input int unsigned edges);
+    to_edge(hclk_edges + edges);
+  endtask
+
+  task automatic line_wait();
+    while (!u_rx.running)
+      @(posedge phy_hclk);
+    #(MARGIN_PS / 1000.0);
+  endtask
+
+  task automatic link_enable();
+    reg_write(REG_CTRL, 32'h1);
+    line_wait();
+  endtask
+
+  task automatic held_check(input string what);
+    if (u_rx.running)
+      fail($sformatf("%s: the line still runs 20 hclk cycles after LINK_EN was cleared", what));
+  endtask
+
+  // a frame queued, with the time of its px_sof beat and the index its first slot will have
+  task automatic frame_begin(input int beats, output longint sof_ps, output int first_slot);
+    int known;
+    known = frames.size();
+    queue_frame(beats);
+    while (frames.size() == known)
+      #0.1;
+    sof_ps = frames[known].sof_time;
+    first_slot = slots.size();
+  endtask
+
+  // segment 0 of a frame, with px_sof and no px_eof, and its frame start on the line
+  task automatic first_segment(input string what);
+    int index;
+    index = frames.size();
+    queue_frame(SEGMENT_BEATS, 1, 0);
+    for (int waited = 0; frames.size() <= index || !frames[index].seen; waited += 20) begin
+      if (waited > 5000) begin
+        fail($sformatf("%s: the frame start of frame %0d is not on the line", what, index));
+        break;
+      end
+      #20;
+    end
+  endtask
+
+  // every slot so far accounted for by the line, and eight hclk cycles for the counters
+  task automatic rows_out(input string what);
+    wait_px_idle();
+    for (int waited = 0; sb_pointer < slots.size(); waited += 20) begin
+      if (waited > 20000) begin
+        fail($sformatf("%s: the line did not account for slot %0d of %0d", what, sb_pointer, slots.size()));
+        break;
+      end
+      #20;
+    end
+    hclk_wait(8);
+  endtask
+
+  // row log
+  task automatic log_start();
+    line_log.delete();
+    line_logging = 1;
+  endtask
+
+  function automatic bit is_row(input line_event_t row);
+    return int'(row.kind) >= EV_FRAME_START && int'(row.kind) <= EV_FRAME_END;
+  endfunction
+
+  function automatic string row_text(input line_event_t row);
+    string text;
+    text = event_text(row);
+    if (int'(row.kind) == EV_SU && row.flags[FLAG_SENDALL])
+      text = {text, " with the send-all flag"};
+    return text;
+  endfunction
+
+  function automatic string logged_rows();
+    string text;
+    text = "";
+    foreach (line_log[i])
+      if (is_row(line_log[i]))
+        text = {text, text == "" ? "" : ", ", row_text(line_log[i])};
+    return text;
+  endfunction
+
+  // The slots after a restart reach the line only from the next px_sof on.
+  // The log runs from the restart, and the old frame's rest must leave it empty.
+  task automatic no_rows_check(input string what);
+    string rows;
+    wait_px_idle();
+    #400;
+    line_logging = 0;
+    rows = logged_rows();
+    if (rows != "")
+      fail($sformatf("%s: the line carries %s before the next px_sof (interface, Requests that meet: after LINK_EN is set, segments are sent from the next px_sof on)",
+                     what, rows));
+  endtask
+
+  task automatic status_expect(input logic [7:0] expected, input string what);
+    logic [31:0] data;
+    reg_read(REG_STATUS, data);
+    if (data[7:0] !== expected)
+      fail($sformatf("%s: STATUS reads 0x%h, expected 0x%h (interface, Registers: STATUS bit 6 reads 1 while a send-all frame runs)",
+                     what, data[7:0], expected));
+  endtask
+
+  task automatic err_expect_clear(input string what);
+    logic [31:0] data;
+    reg_read(REG_ERR, data);
+    if (data[4:0] !== 5'h0)
+      fail($sformatf("%s: ERR reads 0x%h, expected 0 (specification, Replay tracker: drops while the line is held or before the first frame start after link start set nothing)",
+                     what, data[7:0]));
+  endtask
+
+  // frame numbers of the first frame after lrst_n
+  task automatic restart_first_frame();
+    localparam string WHAT = "first frame after lrst_n";
+    logic [31:0] data;
+    int rows;
+    bit wrong;
+    log_start();
+    queue_frame(5);
+    rows_out(WHAT);
+    line_logging = 0;
+    rows = 0;
+    wrong = 0;
+    foreach (line_log[i])
+      if (is_row(line_log[i])) begin
+        rows++;
+        if (line_log[i].frame !== 16'd0)
+          wrong = 1;
+      end
+    reg_read(REG_FRAME_NUM, data);
+    if (rows != 3 || wrong || data[15:0] !== 16'd0)
+      fail($sformatf("%s: the line carries %s and FRAME_NUM reads %0d, expected frame 0 in its frame start, SU and frame end rows and FRAME_NUM 0 (specification, Replay tracker: the first frame after lrst_n is frame 0)",
+                     WHAT, logged_rows(), data[15:0]));
+  endtask
+
+  // the frame in flight at a LINK_EN clear or a pxrst_n pulse
+  task automatic restart_frame_state();
+    string what;
+    reg_write(REG_REFRESH, 0);
+    queue_frame(3 * SEGMENT_BEATS);
+    rows_out("frame before a restart");
+
+    // the rest of the frame after LINK_EN is set again, segment 1 changed
+    what = "rest of a frame after a LINK_EN clear";
+    change(1, 1);
+    first_segment(what);
+    wait_px_idle();
+    #200;
+    reg_write(REG_CTRL, 32'h0);
+    hclk_wait(20);
+    held_check(what);
+    link_enable();
+    log_start();
+    queue_frame(2 * SEGMENT_BEATS, 0, 1, 1);
+    no_rows_check(what);
+
+    // segment 1 while the line is held, segments 2 and 3 after it
+    what = "drops after a LINK_EN clear";
+    queue_frame(4 * SEGMENT_BEATS);
+    rows_out(what);
+    first_segment(what);
+    wait_px_idle();
+    #200;
+    reg_write(REG_ERR, 32'h1F);
+    reg_write(REG_CTRL, 32'h0);
+    queue_frame(SEGMENT_BEATS, 0, 0, 1);
+    wait_px_idle();
+    hclk_wait(20);
+    held_check(what);
+    link_enable();
+    log_start();
+    queue_frame(2 * SEGMENT_BEATS, 0, 1, 2);
+    no_rows_check(what);
+    hclk_wait(8);
+    err_expect_clear(what);
+
+    // STATUS in a send-all frame that LINK_EN stops
+    what = "STATUS after a LINK_EN clear in a send-all frame";
+    queue_frame(3 * SEGMENT_BEATS);
+    rows_out(what);
+    reg_write(REG_CTRL, 32'h3);
+    #(MARGIN_PS / 1000.0);
+    first_segment(what);
+    status_expect(8'hFF, {what, ", while segment 0 is sent"});
+    rows_out(what);
+    reg_write(REG_CTRL, 32'h0);
+    hclk_wait(20);
+    held_check(what);
+    status_expect(8'h3F, {what, ", 20 hclk cycles after the clear"});
+    link_enable();
+    status_expect(8'hBF, {what, ", after LINK_EN was set again"});
+
+    // STATUS in a send-all frame that pxrst_n stops
+    what = "STATUS after pxrst_n in a send-all frame";
+    queue_frame(3 * SEGMENT_BEATS);
+    rows_out(what);
+    reg_write(REG_CTRL, 32'h3);
+    #(MARGIN_PS / 1000.0);
+    first_segment(what);
+    status_expect(8'hFF, {what, ", while segment 0 is sent"});
+    rows_out(what);
+    pxrst_pulse(4 * px_ns + 4 * lclk_ns + 0.05);
+    hclk_wait(40);
+    status_expect(8'hBF, {what, ", 40 hclk cycles after a pulse of the minimum length"});
+    queue_frame(3 * SEGMENT_BEATS);
+    rows_out(what);
+
+    // a slot outside a frame after lrst_n and LINK_EN
+    what = "drop after lrst_n";
+    lrst_pulse(30.0);
+    line_wait();
+    queue_frame(1, 0, 1);
+    wait_px_idle();
+    hclk_wait(40);
+    err_expect_clear(what);
+    queue_frame(3 * SEGMENT_BEATS);
+    rows_out(what);
+  endtask
+
+  // REFRESH written just before a LINK_EN clear that meets a frame start
+  task automatic restart_refresh();
+    localparam int FRAME_BEATS = 4 * SEGMENT_BEATS;
+    localparam string WHAT = "REFRESH before a LINK_EN clear";
+    longint sof_ps;
+    longint effect_ps;
+    int first;
+    int number;
+    int sent;
+    bit wrong;
+    string flagged;
+    string expected;
+    reg_write(REG_REFRESH, 2);
+    #(MARGIN_PS / 1000.0);
+    queue_frame(FRAME_BEATS);
+    rows_out(WHAT);
+    for (int offset = 3; offset <= 11; offset++) begin
+      frame_begin(FRAME_BEATS, sof_ps, first);
+      write_from(close_ps(sof_ps, 0) + lclk_ps(offset), REG_REFRESH, 32'd7, 4'hF, effect_ps);
+      reg_write(REG_CTRL, 32'h0);
+      wait_px_idle();
+      hclk_wait(20);
+      held_check(WHAT);
+      link_enable();
+      log_start();
+      queue_frame(FRAME_BEATS);
+      rows_out(WHAT);
+      line_logging = 0;
+
+      // the frame after the restart, which N = 7 refreshes only where s mod 7 = f mod 7
+      number = -1;
+      sent = 0;
+      wrong = 0;
+      flagged = "";
+      foreach (line_log[i]) begin
+        if (int'(line_log[i].kind) == EV_FRAME_START && number < 0)
+          number = line_log[i].frame;
+        if (int'(line_log[i].kind) == EV_SU) begin
+          sent++;
+          if (line_log[i].flags[FLAG_REFRESH])
+            flagged = {flagged, $sformatf(" %0d", line_log[i].seg)};
+          if (line_log[i].flags[FLAG_REFRESH] !== (int'(line_log[i].seg) % 7 == number % 7))
+            wrong = 1;
+        end
+      end
+      expected = "";
+      for (int segment = 0; segment < 4; segment++)
+        if (segment % 7 == number % 7)
+          expected = {expected, $sformatf(" %0d", segment)};
+      if (number < 0 || sent != 4 || wrong) begin
+        fail($sformatf("%s: REFRESH = 7 took effect %0.1f lclk cycles after the px_sof slot closed, with LINK_EN = 0 next; frame %0d after the restart sends %0d of 4 segments and flags%s as refresh, where N = 7 flags%s (interface, Requests that meet: N is latched at each frame start)",
+                       WHAT, lclk_cycles(slots[first].closed, effect_ps), number, sent,
+                       flagged == "" ? " none" : {" segments", flagged}, expected == "" ? " none" : {" segment", expected}));
+        break;
+      end
+      reg_write(REG_REFRESH, 2);
+      #(MARGIN_PS / 1000.0);
+    end
+  endtask
+
+  // LINK_EN cleared between the frame start that the tracker takes and its row
+  task automatic restart_cut_start();
+    localparam int FRAME_BEATS = 2 * SEGMENT_BEATS;
+    localparam string WHAT = "LINK_EN clear at a frame start";
+    logic [31:0] frames_before;
+    logic [31:0] number_before;
+    logic [31:0] frames_held;
+    logic [31:0] number_held;
+    logic [31:0] frames_after;
+    logic [31:0] number_after;
+    longint sof_ps;
+    longint effect_ps;
+    int first;
+    int number;
+    int frames_grew;
+    int numbers_grew;
+    bit failed;
+    reg_write(REG_REFRESH, 0);
+    queue_frame(FRAME_BEATS);
+    rows_out(WHAT);
+
+    // The tracker takes the px_sof slot about 24 lclk cycles after its close at
+    // the pixel port, and its frame start row is pushed about 6 cycles later.
+    failed = 0;
+    for (int offset = 20; offset <= 30 && !failed; offset++) begin
+      reg_read(REG_FRAMES, frames_before);
+      reg_read(REG_FRAME_NUM, number_before);
+      frame_begin(FRAME_BEATS, sof_ps, first);
+      write_from(close_ps(sof_ps, 0) + lclk_ps(offset), REG_CTRL, 32'h0, 4'hF, effect_ps);
+      wait_px_idle();
+      hclk_wait(20);
+      held_check(WHAT);
+      reg_read(REG_FRAMES, frames_held);
+      reg_read(REG_FRAME_NUM, number_held);
+      link_enable();
+      log_start();
+      queue_frame(FRAME_BEATS);
+      rows_out(WHAT);
+      line_logging = 0;
+      number = -1;
+      foreach (line_log[i])
+        if (int'(line_log[i].kind) == EV_FRAME_START && number < 0)
+          number = line_log[i].frame;
+      reg_read(REG_FRAMES, frames_after);
+      reg_read(REG_FRAME_NUM, number_after);
+      frames_grew = int'(frames_held - frames_before);
+      numbers_grew = int'(16'(number_held[15:0] - number_before[15:0]));
+      failed = frames_grew != numbers_grew || number != int'(16'(number_held[15:0] + 16'd1)) ||
+               frames_after - frames_held != 1 || number_after[15:0] != number[15:0];
+      if (failed)
+        fail($sformatf("%s: LINK_EN cleared %0.1f lclk cycles after the px_sof slot closed; FRAMES %0d -> %0d while FRAME_NUM %0d -> %0d, and the next frame start row carries %0d, after which FRAMES reads %0d and FRAME_NUM %0d; expected both to count the same frame starts and the next row to carry FRAME_NUM + 1 (interface, Registers: FRAMES counts frame starts and FRAME_NUM is the number of the last)",
+                       WHAT, lclk_cycles(slots[first].closed, effect_ps), frames_before, frames_held, number_before[15:0],
+                       number_held[15:0], number, frames_after, number_after[15:0]));
+
+      // A frame start that the tracker has taken counts in FRAMES even where the
+      // clear cuts its row, but the final checks count the line's frame starts.
+      reg_write(REG_FRAMES, starts_counted);
+    end
+  endtask
+
+  // writes of SEG_SKIP with no strobe bit around the skip of a segment
+  task automatic restart_counter_strobe();
+    localparam int FRAME_BEATS = 4 * SEGMENT_BEATS;
+    localparam string WHAT = "counter write without strobes";
+    logic [31:0] count;
+    logic [31:0] count_next;
+    longint sof_ps;
+    longint effect_ps;
+    int first;
+    int sweep_first;
+    int offset;
+    bit failed;
+    reg_write(REG_REFRESH, 0);
+    queue_frame(FRAME_BEATS);
+    rows_out(WHAT);
+    queue_frame(FRAME_BEATS);
+    rows_out(WHAT);
+
+    // one offset for each of slots 1 to 3, which skip like the second slot
+    sweep_first = slots.size();
+    offset = -4;
+    failed = 0;
+    while (offset <= 24 && !failed) begin
+      frame_begin(FRAME_BEATS, sof_ps, first);
+      read_from(close_ps(sof_ps, 0) + lclk_ps(100), REG_SEG_SKIP, count);
+      for (int k = 1; k < 4 && offset <= 24 && !failed; k++) begin
+        write_from(close_ps(sof_ps, k) + lclk_ps(offset), REG_SEG_SKIP, 32'hFFFFFFFF, 4'h0, effect_ps);
+        read_from(close_ps(sof_ps, k) + lclk_ps(100), REG_SEG_SKIP, count_next);
+        if (count_next !== count + 32'd1) begin
+          fail($sformatf("%s: SEG_SKIP went 0x%0h -> 0x%0h across the skip of segment %0d, with a write of 0xFFFFFFFF under WSTRB 0 taking effect %0.1f lclk cycles after its slot closed, expected 0x%0h (interface, Register port: a write with no strobe bit set changes nothing)",
+                         WHAT, count, count_next, k, lclk_cycles(slots[first + k].closed, effect_ps), count + 32'd1));
+          failed = 1;
+        end
+        count = count_next;
+        offset++;
+      end
+    end
+    rows_out(WHAT);
+    for (int i = sweep_first; i < slots.size(); i++)
+      if (slots[i].sent) begin
+        fail($sformatf("%s: segment %0d of a repeated frame was sent, so the sweep proves nothing", WHAT, slots[i].index));
+        break;
+      end
+  endtask
+
+  // The cases run at the end of fabric, since sign-off takes twelve runs at
+  // most, or alone as restart.
+  task automatic run_restart();
+    startup();
+    restart_cases();
+  endtask
+
+  task automatic restart_cases();
+    int unsigned target;
+    int unsigned effect;
+    clocks_measure();
+    target = hclk_edges + 2;
+    write_at(target, REG_SCRATCH, 32'h5EED0013, effect);
+    write_latency = effect - target;
+    restart_first_frame();
+    restart_frame_state();
+    restart_refresh();
+    lrst_pulse(30.0);
+    line_wait();
+    restart_cut_start();
+    lrst_pulse(30.0);
+    line_wait();
+    restart_counter_strobe();
+  endtask
+
+  //--------------------------------------------------------------------------
 
   initial begin : main
     real watchdog_ns;
@@ -3014,7 +3540,15 @@
       "bubbles": run_bubbles();
       "oversize": run_oversize();
       "regs": run_regs();
-      "fabric": run_fabric();
+      "fabric": begin
+        run_fabric();
+        wait_px_idle();
+        drain();
+        lrst_pulse(30.0);
+        line_wait();
+        restart_cases();
+      end
+      "restart": run_restart();
       default: fail($sformatf("no run named %s", test_name));
     endcase
     final_checks();

// AXI4-Lite register block on hclk, with an lclk stage that collects events.
// lclk units raise one-cycle event pulses, which can fall between two hclk edges,
// so lclk registers count them over each hclk period and hand the sums to hclk.
// A write waits until both its address and its data are held, and one read and
// one write can be open at a time.
module dptx_regs #(
  parameter [31:0] ID_VALUE = 32'h4450_5458
) (
  input  wire        hclk,
  input  wire        h_rst_n,
  input  wire        lclk,
  input  wire        l_rst_n,
  input  wire        hclk_phase,

  // AXI4-Lite slave
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  output wire [1:0]  s_axi_bresp,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        irq,

  // PHY status
  input  wire [3:0]  phy_lane_ready,
  input  wire        phy_pll_locked,

  // lclk events and levels
  input  wire        ev_frame,
  input  wire        ev_seg_sent,
  input  wire        ev_seg_skip,
  input  wire        ev_underflow,
  input  wire        ev_stage_err,
  input  wire        ev_oversize,
  input  wire        ev_slot_drop,
  input  wire        st_sendall_armed,
  input  wire        st_sendall_run,
  input  wire        st_line_run,
  input  wire [15:0] frame_num,

  // configuration read by lclk logic; link_up is low while FULL_UPDATE is set
  output wire        cfg_link_en,
  output wire [13:0] cfg_refresh,
  output wire        sendall_toggle,
  output wire        link_up
);

  localparam [9:0] ADDR_ID        = 10'h000;
  localparam [9:0] ADDR_CTRL      = 10'h001;
  localparam [9:0] ADDR_STATUS    = 10'h002;
  localparam [9:0] ADDR_ERR       = 10'h003;
  localparam [9:0] ADDR_IRQ_EN    = 10'h004;
  localparam [9:0] ADDR_REFRESH   = 10'h005;
  localparam [9:0] ADDR_FRAMES    = 10'h006;
  localparam [9:0] ADDR_SEG_SENT  = 10'h007;
  localparam [9:0] ADDR_SEG_SKIP  = 10'h008;
  localparam [9:0] ADDR_FRAME_NUM = 10'h009;
  localparam [9:0] ADDR_SCRATCH   = 10'h00A;

  localparam [1:0]  RESP_OKAY     = 2'b00;
  localparam [1:0]  RESP_SLVERR   = 2'b10;

  // lclk event capture
  reg [1:0]  acc_frame;
  reg [1:0]  acc_sent;
  reg [1:0]  acc_skip;
  reg [3:0]  acc_err;
  reg [1:0]  hand_frame;
  reg [1:0]  hand_sent;
  reg [1:0]  hand_skip;
  reg [3:0]  hand_err;
  reg        lvl_armed;
  reg        lvl_run;
  reg        lvl_line;
  reg [15:0] lvl_frame_num;

  wire [3:0] ev_err = {ev_slot_drop, ev_oversize, ev_stage_err, ev_underflow};

  // The hand-over registers change only on the lclk edge that is a falling hclk
  // edge (sampled hclk_phase = 1). The rising hclk edge then finds them steady in
  // zero-delay simulation as well as in silicon, where the flops that hclk drives
  // would otherwise see their new value a delta late.
  always @(posedge lclk) begin
    if (!l_rst_n) begin
      acc_frame  <= 2'd0;
      acc_sent   <= 2'd0;
      acc_skip   <= 2'd0;
      acc_err    <= 4'd0;
      hand_frame <= 2'd0;
      hand_sent  <= 2'd0;
      hand_skip  <= 2'd0;
      hand_err   <= 4'd0;
    end else if (hclk_phase) begin
      acc_frame  <= 2'd0;
      acc_sent   <= 2'd0;
      acc_skip   <= 2'd0;
      acc_err    <= 4'd0;
      hand_frame <= acc_frame + {1'b0, ev_frame};
      hand_sent  <= acc_sent + {1'b0, ev_seg_sent};
      hand_skip  <= acc_skip + {1'b0, ev_seg_skip};
      hand_err   <= acc_err | ev_err;
    end else begin
      acc_frame  <= {1'b0, ev_frame};
      acc_sent   <= {1'b0, ev_seg_sent};
      acc_skip   <= {1'b0, ev_seg_skip};
      acc_err    <= ev_err;
    end
  end

  always @(posedge lclk) begin
    if (hclk_phase) begin
      lvl_armed     <= st_sendall_armed;
      lvl_run       <= st_sendall_run;
      lvl_line      <= st_line_run;
      lvl_frame_num <= frame_num;
    end
  end

  // PHY status, which can change at any time
  wire [4:0] phy_status_in = {phy_lane_ready, phy_pll_locked};
  wire [4:0] phy_status;
  reg        link_up_q;

  genvar k;
  generate
    for (k = 0; k < 5; k = k + 1) begin : g_status_sync
      dptx_sync2 u_sync (
        .clk (hclk),
        .d   (phy_status_in[k]),
        .q   (phy_status[k])
      );
    end
  endgenerate

  always @(posedge hclk) begin
    link_up_q <= &phy_status;
  end

  // PHY lost: a status bit falls while the line runs. The last value is
  // cleared by the reset, so levels that are low from reset on set nothing.
  reg  [4:0] phy_status_last;
  wire       phy_lost = lvl_line & |(phy_status_last & ~phy_status);

  always @(posedge hclk) begin
    if (!h_rst_n)
      phy_status_last <= 5'd0;
    else
      phy_status_last <= phy_status;
  end

  // write channel
  reg        aw_full;
  reg        w_full;
  reg        b_valid;
  reg [1:0]  b_resp;
  reg [9:0]  aw_word;
  reg [31:0] w_data;
  reg [3:0]  w_strb;

  wire aw_ready = ~aw_full & ~b_valid;
  wire w_ready  = ~w_full & ~b_valid;
  wire aw_fire  = s_axi_awvalid & aw_ready;
  wire w_fire   = s_axi_wvalid & w_ready;
  wire do_write = aw_full & w_full & ~b_valid;

  always @(posedge hclk) begin
    if (!h_rst_n) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (aw_fire)
        aw_full <= 1'b1;
      else if (do_write)
        aw_full <= 1'b0;

      if (w_fire)
        w_full <= 1'b1;
      else if (do_write)
        w_full <= 1'b0;

      if (do_write)
        b_valid <= 1'b1;
      else if (s_axi_bready)
        b_valid <= 1'b0;
    end
  end

  always @(posedge hclk) begin
    if (aw_fire)
      aw_word <= s_axi_awaddr[11:2];
    if (w_fire) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // write decode
  wire        wr_mapped  = (aw_word <= ADDR_SCRATCH);
  wire [31:0] wr_mask    = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  wire        wr_ctrl    = do_write & (aw_word == ADDR_CTRL);
  wire        wr_err     = do_write & (aw_word == ADDR_ERR);
  wire        wr_irq_en  = do_write & (aw_word == ADDR_IRQ_EN);
  wire        wr_refresh = do_write & (aw_word == ADDR_REFRESH);
  wire        wr_frames  = do_write & (aw_word == ADDR_FRAMES);
  wire        wr_sent    = do_write & (aw_word == ADDR_SEG_SENT);
  wire        wr_skip    = do_write & (aw_word == ADDR_SEG_SKIP);
  wire        wr_scratch = do_write & (aw_word == ADDR_SCRATCH);

  always @(posedge hclk) begin
    if (do_write)
      b_resp <= wr_mapped ? RESP_OKAY : RESP_SLVERR;
  end

  // control and error registers
  reg        link_en;
  reg        toggle_q;
  reg [4:0]  err;
  reg [4:0]  irq_en;
  reg [13:0] refresh;
  reg [31:0] scratch;
  reg        irq_q;

  wire [4:0] err_clear = wr_err ? (w_data[4:0] & {5{w_strb[0]}}) : 5'd0;

  always @(posedge hclk) begin
    if (!h_rst_n) begin
      link_en  <= 1'b0;
      toggle_q <= 1'b0;
      err      <= 5'd0;
      irq_en   <= 5'd0;
      refresh  <= 14'd64;
      scratch  <= 32'd0;
      irq_q    <= 1'b0;
    end else begin
      if (wr_ctrl & w_strb[0]) begin
        link_en <= w_data[0];
        if (w_data[1])
          toggle_q <= ~toggle_q;
      end

      // a set in the same cycle as a clear wins
      err <= (err & ~err_clear) | {phy_lost, hand_err};

      if (wr_irq_en & w_strb[0])
        irq_en <= w_data[4:0];

      if (wr_refresh & w_strb[0])
        refresh[7:0] <= w_data[7:0];
      if (wr_refresh & w_strb[1])
        refresh[13:8] <= w_data[13:8];

      if (wr_scratch)
        scratch <= (scratch & ~wr_mask) | (w_data & wr_mask);

      irq_q <= |(err & irq_en);
    end
  end

  // CTRL bit 2, FULL_UPDATE
  // An lclk register that hclk logic reads, so like the hand-over registers it
  // changes only on the lclk edge that is a falling hclk edge. It is loaded
  // while BVALID is high, when the write's address, data and strobes are held.
  wire full_load = hclk_phase & b_valid & (aw_word == ADDR_CTRL) & w_strb[0];
  reg  full_update;

  always @(posedge lclk) begin
    if (!l_rst_n)
      full_update <= 1'b0;
    else if (full_load)
      full_update <= w_data[2];
  end

  // event counters
  // A write replaces only its strobed bytes, and the cycle's count still goes
  // into the others.
  reg [31:0] frames;
  reg [31:0] seg_sent;
  reg [31:0] seg_skip;

  wire [31:0] frames_mask = wr_frames ? wr_mask : 32'd0;
  wire [31:0] sent_mask   = wr_sent ? wr_mask : 32'd0;
  wire [31:0] skip_mask   = wr_skip ? wr_mask : 32'd0;

  always @(posedge hclk) begin
    if (!h_rst_n) begin
      frames   <= 32'd0;
      seg_sent <= 32'd0;
      seg_skip <= 32'd0;
    end else begin
      frames   <= ((frames + {30'd0, hand_frame}) & ~frames_mask) | (w_data & frames_mask);
      seg_sent <= ((seg_sent + {30'd0, hand_sent}) & ~sent_mask) | (w_data & sent_mask);
      seg_skip <= ((seg_skip + {30'd0, hand_skip}) & ~skip_mask) | (w_data & skip_mask);
    end
  end

  // read channel
  reg        r_valid;
  reg [31:0] r_data;
  reg [1:0]  r_resp;
  reg [31:0] rd_value;

  wire       ar_ready  = ~r_valid;
  wire       ar_fire   = s_axi_arvalid & ar_ready;
  wire [9:0] ar_word   = s_axi_araddr[11:2];
  wire       rd_mapped = (ar_word <= ADDR_SCRATCH);

  always @(*) begin
    case (ar_word)
      ADDR_ID:        rd_value = ID_VALUE;
      ADDR_CTRL:      rd_value = {29'd0, full_update, 1'b0, link_en};
      ADDR_STATUS:    rd_value = {24'd0, lvl_line, lvl_run, lvl_armed, phy_status};
      ADDR_ERR:       rd_value = {27'd0, err};
      ADDR_IRQ_EN:    rd_value = {27'd0, irq_en};
      ADDR_REFRESH:   rd_value = {18'd0, refresh};
      ADDR_FRAMES:    rd_value = frames;
      ADDR_SEG_SENT:  rd_value = seg_sent;
      ADDR_SEG_SKIP:  rd_value = seg_skip;
      ADDR_FRAME_NUM: rd_value = {16'd0, lvl_frame_num};
      ADDR_SCRATCH:   rd_value = scratch;
      default:        rd_value = 32'd0;
    endcase
  end

  always @(posedge hclk) begin
    if (!h_rst_n)
      r_valid <= 1'b0;
    else if (ar_fire)
      r_valid <= 1'b1;
    else if (s_axi_rready)
      r_valid <= 1'b0;
  end

  always @(posedge hclk) begin
    if (ar_fire) begin
      r_data <= rd_value;
      r_resp <= rd_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // outputs, forced low as soon as h_rst_n asserts
  assign s_axi_awready = aw_ready & h_rst_n;
  assign s_axi_wready  = w_ready & h_rst_n;
  assign s_axi_bvalid  = b_valid & h_rst_n;
  assign s_axi_bresp   = b_resp;
  assign s_axi_arready = ar_ready & h_rst_n;
  assign s_axi_rvalid  = r_valid & h_rst_n;
  assign s_axi_rdata   = r_data;
  assign s_axi_rresp   = r_resp;
  assign irq           = irq_q & h_rst_n;

  assign cfg_link_en    = link_en;
  assign cfg_refresh    = refresh;
  assign sendall_toggle = toggle_q;
  // While FULL_UPDATE is set the tracker sees the link down, which keeps
  // send-all armed as a low PHY status input does.
  assign link_up        = link_up_q & ~full_update;

endmodule

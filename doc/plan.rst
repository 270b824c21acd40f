longridge-dptx specification
============================

.. This first version fixes ports, clocks, memories, unit boundaries and the
   line format. Later sections are filled in from it.

longridge-dptx is the DisplayPort 2.1 UHBR20 source link layer of the display
engine. It takes four 30-bit pixels per pxclk cycle, keeps a CRC-16 signature
of every 512-pixel segment, and sends only the segments that changed since the
last frame as Panel Replay selective updates. The link side packs pixels and
packets into 128b/132b blocks on four lanes, scrambles them, adds RS(198,194)
parity and hands a 32-bit word per lane to the PHY every hclk cycle. A 544-bit
fabric bus of another block passes through it. The block is signed off in
ASAP7 at 1.25 GHz as one flat level, ``longridge_dptx``.

Top-level ports
---------------

All ports are scalars or packed vectors, active high unless the name ends in
``_n``.

============================ ===== ====== ======== ==========================================
Port                         Dir   Width  Clock    Use
============================ ===== ====== ======== ==========================================
``lclk``                     in    1               link clock, 1.25 GHz, south
``lrst_n``                   in    1      async    link reset (lclk and hclk domains)
``pxclk``                    in    1               pixel clock, at most 600 MHz, north
``pxrst_n``                  in    1      async    pixel reset
``px_valid``                 in    1      pxclk    beat valid
``px_ready``                 out   1      pxclk    beat accepted when valid and ready
``px_data``                  in    120    pxclk    four pixels, pixel k in bits 30k+29:30k
``px_sof``                   in    1      pxclk    beat is the first of a frame
``px_eof``                   in    1      pxclk    beat is the last of a frame
``s_axi_hclk``               out   1               hclk forwarded to the AXI4-Lite master
``s_axi_awvalid``            in    1      hclk
``s_axi_awready``            out   1      hclk
``s_axi_awaddr``             in    12     hclk
``s_axi_wvalid``             in    1      hclk
``s_axi_wready``             out   1      hclk
``s_axi_wdata``              in    32     hclk
``s_axi_wstrb``              in    4      hclk
``s_axi_bvalid``             out   1      hclk
``s_axi_bready``             in    1      hclk
``s_axi_bresp``              out   2      hclk
``s_axi_arvalid``            in    1      hclk
``s_axi_arready``            out   1      hclk
``s_axi_araddr``             in    12     hclk
``s_axi_rvalid``             out   1      hclk
``s_axi_rready``             in    1      hclk
``s_axi_rdata``              out   32     hclk
``s_axi_rresp``              out   2      hclk
``irq``                      out   1      hclk     level interrupt
``phy_hclk``                 out   1               hclk forwarded to the PHY
``phy_tx_data``              out   128    phy_hclk lane n in bits 32n+31:32n
``phy_lane_ready``           in    4      hclk     PHY lane status
``phy_pll_locked``           in    1      hclk     PHY PLL status
``fclk``                     in    1               fabric clock, 1 GHz, west
``frst_n``                   in    1      async    fabric reset
``fab_in_valid``             in    1      fclk
``fab_in_data``              in    544    fclk     512 data and 32 ECC bits
``fab_out_valid``            out   1      fclk
``fab_out_data``             out   544    fclk
``sclk``                     in    1               scan shift clock, 100 MHz
``test_mode``                in    1      static   selects sclk at every clock root
``scan_en``                  in    1      static   scan shift enable
``scan_in``                  in    16     sclk
``scan_out``                 out   16     sclk     tied low in RTL until stitching
============================ ===== ====== ======== ==========================================

Clocks and resets
-----------------

``dptx_clkrst`` holds every clock root and reset synchronizer.

* ``lclk_g`` is ``dptx_clkmux(lclk, sclk, test_mode)``. It clocks the lclk
  logic and the divider.
* The divider ``dptx_clkdiv2`` is one flop (``div_q``) that toggles on every
  lclk edge, followed by a kit buffer instance ``u_buf``. The SDC defines
  ``hclk`` on ``u_buf``'s output pin. ``hclk_g`` is
  ``dptx_clkmux(hclk, sclk, test_mode)``. ``div_q`` is exported as
  ``hclk_phase``: an lclk register that samples ``hclk_phase == 1`` sits in
  the lclk cycle that ends with a falling hclk edge, so the next lclk edge
  where it samples 0 coincides with a rising hclk edge.
* ``phy_hclk`` and ``s_axi_hclk`` are driven from ``hclk_g`` through
  ``dptx_clkbuf`` instances.
* ``pxclk_g`` and ``fclk_g`` have their own ``dptx_clkmux`` at their pins.
* ``dptx_rstsync`` asserts asynchronously and releases after two flops of its
  clock. It uses an asynchronous-reset flop and stays off the scan chains.
  ``dptx_sync2`` is a plain two-flop synchronizer for levels.

Resets, each active low:

* ``lrst_n`` is synchronized into lclk by a ``dptx_sync2`` (both edges,
  ``lrst_sync_n``). While ``lrst_sync_n`` is low the divider is held with
  ``div_q`` = 0, so hclk stops low only at an lclk edge and every hclk pulse
  keeps its full width.
* ``h_rst_n`` comes from a ``dptx_rstsync`` on ``hclk_g`` whose input is
  ``lrst_sync_n``. It asserts at once (asynchronously) and releases after two
  hclk edges once the divider runs again.
* ``l_rst_n`` comes from a ``dptx_rstsync`` on ``lclk_g`` whose input is
  ``lrst_n & h_rst_n``, so lclk logic leaves reset two lclk cycles after the
  hclk logic has been reset and released.
* ``px_rst_n`` comes from a ``dptx_rstsync`` on ``pxclk_g`` from ``pxrst_n``.
* ``f_rst_n`` comes from a ``dptx_rstsync`` on ``fclk_g`` from ``frst_n``.
* Cross-domain copies, synchronized on both edges by ``dptx_sync2`` because the
  target domain keeps running: ``l_pxrst_n`` (``pxrst_n`` into lclk) and
  ``px_lrst_n`` (``lrst_n`` into pxclk). They reset the other half of the
  segment slot handshake.
* Logic flops use synchronous resets from these signals. Every ready and valid
  output and ``irq`` is ANDed with its domain's synchronizer output, so it
  falls at once when the reset is asserted and stays low until release:
  ``px_ready`` with ``px_rst_n & px_lrst_n``; the AXI ready and valid outputs
  and ``irq`` with ``h_rst_n``; ``fab_out_valid`` with ``f_rst_n``.

Minimum reset lengths: ``lrst_n`` at least 8 lclk cycles plus 4 pxclk cycles;
``pxrst_n`` at least 4 pxclk cycles plus 4 lclk cycles; ``frst_n`` at least 4
fclk cycles.

Modes: in ``func`` ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are
1 and ``sclk`` clocks every scan flop. ``dptx_clkgate`` wraps
``ICGx1_ASAP7_75t_R`` with SE tied to ``scan_en``.

Memories
--------

Every macro sits behind a wrapper, and each macro has a model written for the
project in ``rtl/macros/`` (the kit ships wrong or missing models). The models
write without OR-ing into old data and read with one cycle of latency.

===================== ===================== ===== =====================================
Wrapper               Macro                 Count Ports
===================== ===================== ===== =====================================
``dptx_sram_seg``     ``fakeregfile_128x64`` 4    write ``wclk`` (pxclk), read ``rclk`` (lclk)
``dptx_sram_sig``     ``fakeram_256x128``    4    single port ``clk`` (lclk)
``dptx_sram_stage``   ``fakeregfile_64x64``  2    write ``wclk`` (lclk), read ``rclk`` (hclk)
===================== ===================== ===== =====================================

The fakeregfile pins are ``wclk wen_in waddr_in wdata_in wmask_in rclk ren_in
raddr_in rdata_out``; the fakeram pins are ``clk ce_in we_in addr_in wd_in
rd_out``. Wrappers tie ``wmask_in`` to all ones.

Segment buffer: slot 0 is SRAMs 0 (bits 63:0 of a row) and 1 (bits 127:64),
slot 1 is SRAMs 2 and 3. Row r holds beat r as ``{flags[7:0], beat[119:0]}``,
flag bit 0 = ``px_sof``, bit 1 = ``px_eof``.

Signature store: segment s lives in SRAM ``s[12:11]``, row ``s[10:3]``, bits
``16*s[2:0]+15 : 16*s[2:0]``.

Staging ring: row ``a`` of SRAM 0 holds the four lane words of an even lclk
cycle, row ``a`` of SRAM 1 the next (odd) cycle; bits 16n+15:16n are lane n.

Unit boundaries
---------------

The top instantiates every unit, named ``u_<unit>`` (``u_pacefifo0`` to
``u_pacefifo3`` and so on, ``u_fab_a``, ``u_fab_b``, ``u_fab_c`` inside
``u_fabpipe``). The signals between the pixel side and the link side are:

Segment buffer to tracker (lclk): ``full_valid`` (one-cycle pulse when a slot
has been closed by ingest), ``full_slot``, ``full_beats[7:0]`` (1 to 128),
``full_sof``, ``full_eof``, ``full_crc[15:0]``. Slots arrive in the order
0, 1, 0, 1. Release back: ``release[1:0]``, a one-cycle mask.

Tracker to framer (lclk): ``job_valid``/``job_ready`` handshake with
``job_slot``, ``job_send`` (1: send the segment; 0: frame packets only),
``job_seg[15:0]``, ``job_beats[7:0]``, ``job_crc[15:0]``, ``job_sof``,
``job_eof``, ``job_frame[15:0]``, ``job_refresh``, ``job_sendall``. The framer
returns ``slot_release[1:0]`` when the last row of the slot is in the pacing
FIFO (at once for ``job_send`` = 0); the tracker ORs it into ``release``.

Framer to segment buffer read port (lclk): ``rd_en``, ``rd_slot``,
``rd_row[6:0]``; ``rd_data[127:0]`` is valid on the next cycle.

Line format
-----------

Each lane sends one 16-bit word per lclk cycle. The low byte is a symbol of
codeword A, the high byte one of codeword B.

FEC frame: 198 words. Words 0 to 193 carry data words, words 194 to 197 carry
the parity of A and B, highest degree first. RS(198,194) over GF(2^8) with
field polynomial 0x11D, alpha = 0x02, generator
g(x) = (x+1)(x+alpha)(x+alpha^2)(x+alpha^3). Data word 0 is the coefficient of
x^197. The parity symbols are the remainder of m(x)·x^4 mod g(x), the x^3
coefficient first.

Groups: the data words carry the block stream in groups of 33. Word 0 of a
group holds the sync headers of the next four blocks of that lane, block k of
the group in bits 4k+3:4k. Words 1 to 32 hold the payloads of those four
blocks, eight words each, payload bits 16j+15:16j in the block's word j.
Groups run on across FEC frames. The first group after link start begins
with word 0 of the first FEC frame.

Sync headers: ``0011`` (0x3) data block, ``1100`` (0xC) control block,
``1111`` (0xF) idle block.

Block rows: a row is four blocks with the same header, one per lane; lane 0
carries row bits 127:0. The packed stream of a segment is its 128 beats
concatenated, beat b in stream bits 120b+119:120b, stream bit i in row
``i/512`` bit ``i%512``. A segment is exactly 30 data rows. Beats past the
segment's beat count are sent as zero.

Control rows carry the same 128-bit payload on every lane. Byte 0 (bits 7:0)
is the type:

============ ====== =======================================================
Type         Value  Fields (bit positions in the 128-bit payload)
============ ====== =======================================================
fill         0x00   none (rest zero)
frame start  0x01   15:8 zero, 31:16 frame number
SU header    0x02   15:8 flags (bit 8 send-all, 9 refresh, 10 oversize),
                    31:16 frame number, 47:32 segment index, 63:48 CRC,
                    71:64 beat count (1 to 128)
frame end    0x03   15:8 zero, 31:16 frame number, 47:32 segment count
============ ====== =======================================================

A changed segment is sent as its SU header row then 30 data rows. A slot with
``px_sof`` is preceded by a frame start row; a slot with ``px_eof`` is followed
by a frame end row, whether or not its segment is sent.

Scrambler: each lane has a 23-bit LFSR for x^23 + x^21 + x^16 + x^8 + x^5 +
x^2 + 1, seeded at link start with lane 0 0x1DBFBC, lane 1 0x0607BB, lane 2
0x1EC760, lane 3 0x18C0DB. For each payload bit i from 0 to 127 of every
block written into the pacing FIFO (data and control), the bit is XORed with
s[22], and the state advances as s = {s[21:0], s[22]^s[20]^s[17]^s[14]^s[6]^s[1]}.
Headers are not scrambled. Idle blocks carry an all-zero payload, are not
scrambled and do not advance the LFSR.

Pacing and fill: each lane's FIFO holds ``PACE_DEPTH`` blocks. The
serializer loads a block into its own 128-bit register at the block's first
payload word, which frees the entry. At a group's word 0 the four headers
come from the four blocks at the head of the FIFO. The framer writes a fill
row only when a group header would otherwise find fewer than four blocks. If
it still does, the whole group is idle (headers 0xF) and the sticky
underflow error is set; the resident blocks wait for the next group.

PHY words: the staging ring pairs an even and an odd lclk cycle. Lane n's
PHY word is ``{odd_word, even_word}``, the even (earlier) word in bits 15:0.

Link start: the line starts when ``CTRL.LINK_EN`` is set (hclk register seen
by lclk logic). While it is clear, the pacing FIFOs, scramblers, encoders and
staging writes are held in their start state and the PHY words are zero; the
tracker then releases every slot without sending it and arms send-all.

Registers
---------

AXI4-Lite, 12-bit byte address, 32-bit registers at word addresses. Unmapped
addresses read 0 with SLVERR and ignore writes with SLVERR. ``wstrb`` is
honoured per byte.

======= ============ ==== ===============================================================
Offset  Name         Acc  Fields
======= ============ ==== ===============================================================
0x000   ID           RO   0x44505458
0x004   CTRL         RW   bit 0 LINK_EN (reset 0); bit 1 SENDALL (write 1 requests a
                          send-all frame, reads 0)
0x008   STATUS       RO   bit 0 pll_locked, bits 4:1 lane_ready, bit 5 send-all armed,
                          bit 6 send-all frame running, bit 7 line running
0x00C   ERR          W1C  sticky: bit 0 FIFO underflow, bit 1 staging overrun or underrun,
                          bit 2 oversize frame, bit 3 slot dropped after reset
0x010   IRQ_EN       RW   enable per ERR bit; ``irq`` = OR of (ERR & IRQ_EN)
0x014   REFRESH      RW   bits 13:0 refresh period N (reset 64, 0 disables refresh)
0x018   FRAMES       RW   frames started on the line (frame start rows)
0x01C   SEG_SENT     RW   segments sent
0x020   SEG_SKIP     RW   segments skipped
0x024   FRAME_NUM    RO   bits 15:0 current frame number
0x028   SCRATCH      RW   32 bits
======= ============ ==== ===============================================================

Counters count by one per event; a write in the cycle that the counter counts
stores the written value and loses that count. A read and a write of the same
register in one cycle return the value from before the write. A clear of an
ERR bit in the cycle where it is set again leaves it set. A send-all request
during a frame takes effect at the next frame start.

Replay tracker
--------------

* Segment index s counts slots from 0 at the slot with ``px_sof``; frame number
  f counts frame starts.
* Send when: the send-all frame runs, or s mod N == f mod N (N from REFRESH,
  latched at frame start), or the CRC differs from the stored one, or
  s > 8191. Otherwise skip and release the slot.
* For s <= 8191 the store row is read, slot ``s[2:0]`` replaced by the new CRC,
  and written back. A pending write to the same row is forwarded.
* s > 8191: sent without signatures, sets ERR bit 2 and arms send-all.
* Send-all is armed by the release of ``lrst_n`` or ``pxrst_n``, by CTRL.SENDALL,
  by an oversize frame, and it stays armed while ``phy_pll_locked`` is low or
  any ``phy_lane_ready`` is low. An armed send-all starts at the next frame
  start and clears at that frame's end only if the link was up throughout and
  no new cause arrived during the frame; otherwise it stays armed.
* After either reset the tracker releases slots unsent until one carries
  ``px_sof`` (ERR bit 3 when a slot is dropped so).

Ingest and slots
----------------

* ``px_sof`` always starts a new slot at row 0; a partial slot is closed
  before it. A slot closes after its 128th beat or after a ``px_eof`` beat.
* The descriptor carries the beat count, sof, eof and the CRC-16 of the slot.
* CRC-16: polynomial 0x1021, initial value 0xFFFF, no reflection, no final
  XOR, over each beat from bit 119 down to bit 0, over the slot's real beats
  only.
* The slot owner handshake uses one toggle per slot in each direction,
  synchronized by ``dptx_sync2``; descriptors are held stable while a slot is
  full.

Register interface to the lclk units
------------------------------------

``dptx_regs`` runs on hclk and also takes ``lclk_g``, ``hclk_phase`` and
``l_rst_n``, because it captures lclk events in an lclk stage of its own
(an lclk pulse can fall between two hclk edges). Inputs from lclk units are
one-cycle pulses: ``ev_frame``, ``ev_seg_sent``, ``ev_seg_skip``,
``ev_underflow``, ``ev_stage_err``, ``ev_oversize``, ``ev_slot_drop``; and
levels ``st_sendall_armed``, ``st_sendall_run``, ``st_line_run``,
``frame_num[15:0]``. Outputs, hclk registers read directly by lclk logic
(hclk and lclk are one synchronous pair): ``cfg_link_en``,
``cfg_refresh[13:0]``, ``sendall_toggle`` (toggles at every write of
CTRL.SENDALL = 1) and ``link_up`` (``phy_pll_locked`` and all four
``phy_lane_ready``, registered on hclk).

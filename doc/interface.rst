longridge-dptx interface
========================

longridge-dptx has six interfaces: the pixel stream from the display engine,
the AXI4-Lite register port, the PHY data and status ports, the link clock and
reset, the fabric pass-through and the test port. Every port is a scalar or a
packed vector, active high unless its name ends in ``_n``. This document
gives what is seen at the ports and registers, and it holds for both parts of
the block, the base part ``longridge_dptx`` and the derivative
``longridge_dptx_uhd``. They have the same ports and registers and differ
only in the ``ID`` value and in how many segments a frame can have before it
is oversize. The line format on ``phy_tx_data``, the reset minimum lengths
and the timing budgets are in *longridge-dptx specification*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 8 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``lclk``
     - in
     - 1
     -
     - south
     - link clock, 1.25 GHz, from the PHY PLL
   * - ``lrst_n``
     - in
     - 1
     - async
     - south
     - link reset, lclk and hclk domains
   * - ``pxclk``
     - in
     - 1
     -
     - north
     - pixel clock, at most 600 MHz
   * - ``pxrst_n``
     - in
     - 1
     - async
     - north
     - pixel reset
   * - ``px_valid``
     - in
     - 1
     - pxclk
     - north
     - beat valid
   * - ``px_ready``
     - out
     - 1
     - pxclk
     - north
     - beat accepted when valid and ready
   * - ``px_data``
     - in
     - 120
     - pxclk
     - north
     - four pixels, pixel k in bits 30k+29:30k
   * - ``px_sof``
     - in
     - 1
     - pxclk
     - north
     - beat is the first of a frame
   * - ``px_eof``
     - in
     - 1
     - pxclk
     - north
     - beat is the last of a frame
   * - ``s_axi_hclk``
     - out
     - 1
     -
     - north
     - hclk forwarded to the AXI4-Lite master, 625 MHz
   * - ``s_axi_awvalid``
     - in
     - 1
     - s_axi_hclk
     - north
     - write address valid
   * - ``s_axi_awready``
     - out
     - 1
     - s_axi_hclk
     - north
     - write address ready
   * - ``s_axi_awaddr``
     - in
     - 12
     - s_axi_hclk
     - north
     - write byte address
   * - ``s_axi_wvalid``
     - in
     - 1
     - s_axi_hclk
     - north
     - write data valid
   * - ``s_axi_wready``
     - out
     - 1
     - s_axi_hclk
     - north
     - write data ready
   * - ``s_axi_wdata``
     - in
     - 32
     - s_axi_hclk
     - north
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - s_axi_hclk
     - north
     - byte strobes, bit k for bits 8k+7:8k
   * - ``s_axi_bvalid``
     - out
     - 1
     - s_axi_hclk
     - north
     - write response valid
   * - ``s_axi_bready``
     - in
     - 1
     - s_axi_hclk
     - north
     - write response ready
   * - ``s_axi_bresp``
     - out
     - 2
     - s_axi_hclk
     - north
     - write response
   * - ``s_axi_arvalid``
     - in
     - 1
     - s_axi_hclk
     - north
     - read address valid
   * - ``s_axi_arready``
     - out
     - 1
     - s_axi_hclk
     - north
     - read address ready
   * - ``s_axi_araddr``
     - in
     - 12
     - s_axi_hclk
     - north
     - read byte address
   * - ``s_axi_rvalid``
     - out
     - 1
     - s_axi_hclk
     - north
     - read data valid
   * - ``s_axi_rready``
     - in
     - 1
     - s_axi_hclk
     - north
     - read data ready
   * - ``s_axi_rdata``
     - out
     - 32
     - s_axi_hclk
     - north
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - s_axi_hclk
     - north
     - read response
   * - ``irq``
     - out
     - 1
     - s_axi_hclk
     - north
     - level interrupt
   * - ``phy_hclk``
     - out
     - 1
     -
     - south
     - hclk forwarded to the PHY with the data, 625 MHz
   * - ``phy_tx_data``
     - out
     - 128
     - phy_hclk
     - south
     - lane n in bits 32n+31:32n
   * - ``phy_lane_ready``
     - in
     - 4
     - hclk
     - south
     - PHY lane n ready in bit n
   * - ``phy_pll_locked``
     - in
     - 1
     - hclk
     - south
     - PHY PLL locked
   * - ``fclk``
     - in
     - 1
     -
     - west
     - fabric clock, 1 GHz at most
   * - ``frst_n``
     - in
     - 1
     - async
     - west
     - fabric reset
   * - ``fab_in_valid``
     - in
     - 1
     - fclk
     - west
     - fabric beat valid
   * - ``fab_in_data``
     - in
     - 544
     - fclk
     - west
     - 512 data and 32 ECC bits
   * - ``fab_out_valid``
     - out
     - 1
     - fclk
     - east
     - ``fab_in_valid`` three cycles later
   * - ``fab_out_data``
     - out
     - 544
     - fclk
     - east
     - ``fab_in_data`` three cycles later
   * - ``sclk``
     - in
     - 1
     -
     - west
     - scan shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - selects ``sclk`` at every clock root
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - sclk
     - west
     - chain n in bit n
   * - ``scan_out``
     - out
     - 16
     - sclk
     - west
     - chain n in bit n, tied low in the RTL until the chains are stitched

Pixel stream
------------

A beat is transferred at a rising ``pxclk`` edge where ``px_valid`` and
``px_ready`` are both high. ``px_sof`` and ``px_eof`` count only on a
transferred beat. ``px_ready`` is registered and doesn't depend on
``px_valid``, so the source may raise ``px_valid`` and hold the beat until it
is taken.

Each 128 beats make a segment. A beat with ``px_sof`` always starts a new
segment, and a beat with ``px_eof`` ends one, so a frame whose length is not a
multiple of 128 beats ends on a short segment and the next frame starts
cleanly. A 2560x1600 frame is 1,024,000 beats, exactly 8,000 segments, and
a 3840x2160 frame is 2,073,600 beats, exactly 16,200 segments.

The block keeps a signature for each segment index below its store size,
8,192 in the base part and 16,384 in the derivative. The base part therefore
covers frames up to 2560x1600 and the derivative frames up to 3840x2160. In
a longer frame every segment from the store size on is sent, with the
oversize flag in its SU header, and the frame sets ``ERR`` bit 2 and makes
the next frame a send-all frame. A 3840x2160 panel on the base part thus
gets a send-all frame every time, and a 4096x2160 frame (17,280 segments) is
oversize on both parts.

``px_ready`` is low while both segment slots are with the link side, and for
one cycle after a ``px_sof`` beat that closes a partly filled slot. A
sustained full update at 600 MHz (``FULL_UPDATE`` set, ``px_valid`` high on
every pxclk cycle of frames of whole segments, at least 64 idle pxclk cycles
between frames) runs with ``px_ready`` high. ``px_ready`` is also low while
the pixel logic or its half of the slot handshake is in reset.

Register port
-------------

The port is AXI4-Lite with 12-bit byte addresses and 32-bit data, timed
against ``s_axi_hclk``, which the master must use as its interface clock. The
registers are 32-bit words, and address bits 1:0 are ignored. There are no
protection or cache signals.

Writes
   AW and W are accepted on their own handshakes, in either order or in the
   same cycle. The block holds whichever comes first until the other arrives.
   The write then takes effect at the edge where ``s_axi_bvalid`` rises, at
   least one cycle after the later of the two handshakes, and
   ``s_axi_bvalid`` stays high until ``s_axi_bready``. ``CTRL`` bit 2 alone
   changes half a cycle later, at the falling edge that follows, which reads
   can't see, because they sample at rising edges. ``s_axi_awready`` and
   ``s_axi_wready`` are high while no write is open, and each stays low from
   its own handshake until the B handshake, so one write is open at a time.

Reads
   ``s_axi_arready`` is high while no read response is waiting. The block
   samples the register at the AR handshake edge, and ``s_axi_rvalid`` is high
   from the next cycle until ``s_axi_rready``, so one read is open at a time.
   Reads and writes are independent, and a read can be accepted in any cycle
   of a write.

Responses
   OKAY (0b00) for every address from 0x000 to 0x028, including writes to
   read-only registers, which are ignored. SLVERR (0b10) for addresses 0x02C
   to 0xFFF, where reads return 0 and writes are ignored. EXOKAY and DECERR
   are never given.

Strobes
   A byte whose ``s_axi_wstrb`` bit is 0 is not written. The fields of
   ``CTRL``, ``ERR`` and ``IRQ_EN`` lie in byte 0, so only strobe bit 0 counts
   there. A write with no strobe bit set changes nothing and gets OKAY.

The register port works only while ``lclk`` runs, because ``s_axi_hclk`` is
``lclk`` divided by two.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 9 13 9 17 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44505458 or 0x44505455
     - ASCII "DPTX" in the base part, "DPTU" in the derivative
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000000
     - bit 0 ``LINK_EN``, bit 1 ``SENDALL`` (write 1 requests a send-all
       frame, reads 0), bit 2 ``FULL_UPDATE`` (1 makes every frame a
       send-all frame, added in release 1.3)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000020 with bits 4:0 from the PHY
     - bit 0 ``phy_pll_locked``, bits 4:1 ``phy_lane_ready[3:0]``, bit 5
       send-all armed, bit 6 send-all frame running, bit 7 line running
   * - 0x00C
     - ``ERR``
     - W1C
     - 0x00000000
     - sticky errors: bit 0 FIFO underflow (an idle group was sent), bit 1
       staging overrun or underrun, bit 2 oversize frame (segment index
       8,192 or more in the base part, 16,384 or more in the derivative),
       bit 3 slot dropped outside a frame, bit 4 PHY lost (a PHY status bit
       fell while the line ran)
   * - 0x010
     - ``IRQ_EN``
     - RW
     - 0x00000000
     - bits 4:0 enable the ``ERR`` bit of the same number
   * - 0x014
     - ``REFRESH``
     - RW
     - 0x00000040
     - bits 13:0 refresh period N in frames (0 turns refresh off)
   * - 0x018
     - ``FRAMES``
     - RW
     - 0x00000000
     - frame starts
   * - 0x01C
     - ``SEG_SENT``
     - RW
     - 0x00000000
     - segments sent (SU header rows)
   * - 0x020
     - ``SEG_SKIP``
     - RW
     - 0x00000000
     - segments of a frame that were skipped
   * - 0x024
     - ``FRAME_NUM``
     - RO
     - 0x00000000
     - bits 15:0 number of the last frame start
   * - 0x028
     - ``SCRATCH``
     - RW
     - 0x00000000
     - 32 bits for software

Bits not listed read 0 and ignore writes. The reset values hold after
``lrst_n``, and no other reset touches the registers. Software reads ``ID``
to tell the two parts, and with them the store sizes, apart.

``STATUS`` bits 0 to 4 show the PHY inputs. They pass a two-flop
synchronizer on hclk, so a read accepted two hclk edges after the edge that
first samples a change, or later, returns it. Send-all is armed after reset,
and it stays armed while the line is held, while a PHY input is low and while
``CTRL`` bit 2 is set. Bit 5 reads 1 while send-all is armed, which after
reset lasts until the first complete send-all frame, and bit 6 reads 1 while
a send-all frame runs. Bit 7 is set while the line runs after ``LINK_EN``.
After a write of ``LINK_EN``, bit 7 follows it, and after a write of
``SENDALL`` or ``FULL_UPDATE`` that arms send-all, bit 5 reads 1, each for a
read accepted two edges after ``s_axi_bvalid`` rises, or later.

``ERR`` bits are set by their events and cleared by writing 1. ``irq`` is the
OR of ``ERR & IRQ_EN``, registered on hclk, so it follows a change of either
one cycle later. It stays high until software clears the ``ERR`` bit or its
enable.

``ERR`` bit 4 tells software that the PHY dropped its PLL lock or a lane while
the line ran, so that it need not poll ``STATUS``. A fall is an hclk cycle in
which one of ``STATUS`` bits 0 to 4 reads 0 after it read 1 in the cycle
before. Bit 4 is set by a fall in a cycle in which ``STATUS`` bit 7 reads 1,
and a read accepted one cycle after the fall shows it. For example, if
``phy_lane_ready[2]`` drops while the line runs, ``STATUS`` bit 3 reads 0
from some cycle n on, ``ERR`` bit 4 reads 1 from cycle n+1 and ``irq`` rises
in cycle n+2 if ``IRQ_EN`` bit 4 is set. A fall while the line is held sets
nothing, and neither do levels that are already low when ``lrst_n`` is
released or when ``LINK_EN`` is written. Bit 4 was added in release 1.1.

``CTRL`` bit 2, ``FULL_UPDATE``, holds send-all armed for as long as it is
set, as a low PHY input does. Every frame that starts while it is set is a
send-all frame: each segment goes out as its SU header, with the send-all
flag, and its 30 data rows, each signature is written, and none is skipped.
A frame that was already running when the bit was set goes on as it began.
After the bit is cleared, the last frame that ran while it was set still
ends with send-all armed, so the next frame is a send-all frame too, and
selective updates resume with the frame after that. The bit sets no ``ERR`` bit, and
``ERR`` bit 4 and ``STATUS`` bits 0 to 4 still follow the PHY inputs alone.
Refresh, the high-water mark and the counters keep their rules.

For example, with no other cause of send-all, and bit 2 written 1 during
frame n and 0 during frame n+2:

.. list-table::
   :header-rows: 1
   :widths: 10 18 20 32 20

   * - Frame
     - ``CTRL`` bit 2
     - Kind
     - Segments
     - ``STATUS`` bit 5
   * - n-1
     - 0
     - selective
     - changed, refresh and new segments sent, the rest skipped
     - 0
   * - n
     - 0, then 1
     - selective, as it began
     - as in frame n-1, also after the write
     - 0, then 1 (below)
   * - n+1
     - 1
     - send-all
     - every segment sent
     - 1
   * - n+2
     - 1, then 0
     - send-all
     - every segment sent
     - 1
   * - n+3
     - 0
     - send-all
     - every segment sent
     - 1, and 0 once the frame ends
   * - n+4
     - 0
     - selective
     - as in frame n-1
     - 0

``SEG_SKIP`` doesn't count in frames n+1 to n+3, and ``STATUS`` bit 6 reads 1
while each of them runs. If bit 2 is written between two frames instead, the
send-all frames move with it: a write of 1 before frame n starts makes frame n
a send-all frame, and after a write of 0 between frames n+1 and n+2, frame n+2
is the last send-all frame. For a write within eight hclk cycles of a frame
start (its cycle is given below), the frame that it first applies to is free,
as for ``REFRESH``.

Bit 2 is loaded while ``s_axi_bvalid`` is high and changes at the falling
edge of ``s_axi_hclk`` that follows the edge where ``s_axi_bvalid`` rises.
Reads sample at rising edges, so a read accepted at the edge where
``s_axi_bvalid`` rises, or earlier, returns the old bits 0 and 2, and a read
accepted one edge later returns both new, as for any other register. The
tracker arms send-all at that next rising edge. A write of ``CTRL`` with
strobe bit 0 writes bits 0 and 2 together, so software that writes
``LINK_EN`` or ``SENDALL`` writes bit 2 with the value that it wants kept.

The counters add one per event and wrap from 0xFFFFFFFF to 0. A dropped slot
counts neither as sent nor as skipped. A frame starts in some lclk cycle
between the close of its ``px_sof`` slot and its frame start row reaching
``phy_tx_data``, and ``FRAMES`` and ``FRAME_NUM`` take it in that cycle, even
when a ``LINK_EN`` clear cuts the row. Every event reaches its counter, its
``ERR`` bit or ``FRAME_NUM`` within eight hclk cycles of the lclk cycle in
which it happens. An event happens before its rows reach ``phy_tx_data``, so a
testbench compares the counters once the rows are out and eight more cycles
have passed.

PHY ports
---------

``phy_tx_data`` is launched on hclk and forwarded with ``phy_hclk``, and the
PHY captures it at the rising edge of ``phy_hclk``. Lane n carries two lane
words per cycle, the earlier in bits 32n+15:32n. While the line is held,
``phy_tx_data`` is zero, and once ``LINK_EN`` is set the first word that isn't
zero is words 0 and 1 of the first FEC frame. Clearing ``LINK_EN`` cuts the
current FEC frame short and abandons the staging ring. ``phy_tx_data`` is
zero from the first hclk edge after the one where the write's
``s_axi_bvalid`` rises, so the PHY captures zero from the second.

``phy_pll_locked`` and ``phy_lane_ready`` are levels sampled on hclk. They go
to ``STATUS``, and while any of them is low send-all stays armed. They don't
stop the line. A fall of any of them while the line runs sets ``ERR`` bit 4.

Fabric pass-through
-------------------

The value on ``fab_in_valid`` and ``fab_in_data`` in one fclk cycle is on
``fab_out_valid`` and ``fab_out_data`` exactly three cycles later, unchanged. The ECC bits are not checked. Each stage
loads its data only with a valid beat, so ``fab_out_data`` holds its last
value while ``fab_out_valid`` is low. The pass-through shares nothing with the
rest of the block.

Test port
---------

In ``func`` mode ``test_mode`` and ``scan_en`` are held low. In ``shift``
mode both are high, ``sclk`` clocks every scan flop and the 16 chains shift
from ``scan_in[n]`` to ``scan_out[n]``, one bit per ``sclk`` cycle. The chain
lengths come from the stitched netlist, and each chain holds the flops of one
clock domain. The flops of the clock and reset unit (the synchronizers, the
divider and its run logic) are not on the chains.

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After release
   * - ``lrst_n``
     - Within three lclk cycles the AXI ready and valid outputs and ``irq``
       fall, and then ``s_axi_hclk`` and ``phy_hclk`` stop low with
       ``phy_tx_data`` held. ``px_ready`` falls within three pxclk cycles. A
       register access in flight is lost, and the master must abandon it
     - ``s_axi_hclk`` restarts within four lclk cycles. Its first two rising
       edges are reset edges, and a request held from the restart on is
       accepted at the third at the earliest and then handled normally.
       The PHY captures zero on ``phy_tx_data`` from the third rising edge
       of ``phy_hclk``. Registers hold their reset values
   * - ``pxrst_n``
     - ``px_ready`` falls at once. The line runs on
     - ``px_ready`` rises no earlier than the third pxclk edge after the rise.
       A beat held from the release on is taken once ``px_ready`` rises. The
       first frame must begin with ``px_sof``
   * - ``frst_n``
     - ``fab_out_valid`` falls at once, and beats in the pipeline or offered
       at the input are lost
     - A beat offered in the cycle that ends with the third rising ``fclk``
       edge after the rise, or later, passes normally

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - An AXI read and a write of one register in the same cycle (the AR
       handshake at the edge where the write takes effect)
     - The read returns the value from before the write. A read accepted at
       any later edge returns the written value. This holds for ``CTRL``
       bit 2 as well, although it changes half a cycle later
   * - A write to a counter in the cycle it counts
     - The bytes whose strobe bit is set take the written value, and the
       event still counts in the other bytes. Because the edge of an event
       isn't visible at the ports, for each event within eight hclk cycles
       of the write the counter may end with or without it
   * - A clear of an ``ERR`` bit in the cycle it sets (for bit 4, the cycle
       of the fall)
     - The bit stays set
   * - A read of ``ERR`` in the cycle a bit sets
     - The read returns the old value, and the next read shows the bit
   * - A second fall, of the same or another PHY status bit, while ``ERR``
       bit 4 is set
     - Nothing changes. Bit 4 is one flag for every PHY status bit
   * - ``CTRL.SENDALL`` during a frame
     - Send-all starts at the next frame start. During a send-all frame the
       request keeps send-all armed at its end, so the next frame is a
       send-all frame too. Further requests while armed change nothing
   * - ``REFRESH`` written while traffic runs
     - N is latched at each frame start, so the new value applies from the
       next frame. For a write within eight hclk cycles of a frame start (its
       cycle is given under `Registers`_) the frame it first applies to is
       free
   * - ``LINK_EN`` cleared while traffic runs
     - The FEC frame in flight is cut short, and ``phy_tx_data`` goes to zero
       as under `PHY ports`_. Slots are given back without their rows
       reaching the line, send-all is armed, and ``STATUS`` bit 7 clears. A
       slot that the tracker took before the clear keeps its count and its
       new signature
   * - ``LINK_EN`` set while the line is held
     - The line starts at FEC frame 0 with fill, and segments are sent from
       the next ``px_sof`` on. Writing 1 while the line runs changes nothing
   * - ``LINK_EN``, ``SENDALL`` and ``FULL_UPDATE`` set in one write
     - Each takes effect, ``FULL_UPDATE`` half a cycle after the others.
       While ``FULL_UPDATE`` is set, a ``SENDALL`` request adds nothing,
       because send-all is held armed
   * - ``FULL_UPDATE`` written during a frame
     - The frame goes on as it began. After a write of 1 the next frame is a
       send-all frame, and after a write of 0 the next frame is still one
       (the example under `Registers`_)
   * - ``FULL_UPDATE`` set and a PHY input low at the same time
     - Send-all stays armed while either one lasts, and clears at the end of
       the first frame that runs whole after both have gone
   * - Two segments that share a signature row (successive s with equal
       ``s[12:3]`` in the base part, ``s[13:4]`` in the derivative)
     - Each is compared with its own signature from the last frame, and both
       new signatures are kept
   * - ``px_sof`` in the middle of a slot
     - The partly filled slot is closed as a short segment of the old frame,
       and the ``px_sof`` beat starts row 0 of the next slot. The old frame gets
       no frame end row and counts as incomplete for send-all
   * - Beats after ``px_eof`` and before the next ``px_sof``
     - They are accepted, and their slots are dropped. ``ERR`` bit 3 is set
       while the line runs and has not been held since the ``px_eof``
   * - ``px_sof`` and ``px_eof`` on one beat
     - A frame of one segment of one beat: frame start, SU header and 30 rows
       (if sent) and frame end
   * - A fall of ``phy_pll_locked`` or of a ``phy_lane_ready`` during a
       send-all frame
     - The frame is sent whole, send-all stays armed, and the next frame is
       a send-all frame
   * - An oversize frame during a send-all frame
     - Segments from 8,192 in the base part, or 16,384 in the derivative,
       are sent without signatures, and the next frame is a send-all frame
   * - ``lrst_n`` and ``pxrst_n`` together
     - As ``lrst_n`` alone, whatever the order of release

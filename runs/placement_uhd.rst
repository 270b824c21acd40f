Trial placement of the UHD derivative
=====================================

The derivative's netlist (``make synth``, ``longridge_dptx_uhd``,
``PACE_DEPTH`` 12) was taken through the floorplan, scan swap and stitching,
timing-driven placement, repair and legalization (``make place``), with scan
flops, clock gates, 5% OCV and the specified uncertainty on ideal clocks, and
timed at SS in both modes. Each trial below changed what the one before it
showed, and the figures are the place stage's own reports
(``build/pnr/reports/slack_func.rpt``, ``congestion.rpt``). The overflow
column counts global-route gcell edges over the adjusted capacity, all with
free tracks unless the row says otherwise.

Outline and store
-----------------

The first netlist held 6,371 um2 of cells after the scan swap and 12,764 um2
of SRAM. At 52% with about 50 um2 of spares the core needs about 36,900 um2.
The store's 2x2 block is 168.1 um tall, so the core is 638 rows (172.26 um)
and 3,966 sites (214.164 um) wide, 1.24 to 1, and the die 216.324 by
174.420 um (37,731 um2, against the locked 40,000 um2). The block stands on
the core's south edge. Its first place was centred on the core height,
which left about 2 um above and below it, less than the macro halo. No row
then crossed the block, and the channel column's rails and the SRAMs' grid
were cut off from the rest of the supply (PSM-0069 at the floorplan). Put on
the south edge, the block leaves eight rows above it whose rails join them.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 36

   * - Trial
     - Change
     - lclk (ps)
     - Overflow
     - Finding
   * - uhd-place-1
     - first cut: 2x2 block, 20-um channel, store stages in the tracker
     - -469
     - 15% of the die over, up to 157% over SRAM 2
     - The placer left the channel empty and put the store's wide stages
       west of the block, so every store net crossed the west SRAMs on M6
       (review row 32). The worst path ran from ``s2_seg`` through the
       forward compare into a select of fanout 256.
   * - uhd-place-2
     - the wide stages a unit of their own, ``dptx_sigstore``, fenced into
       the channel; its selects registered one stage early
     - n/a
     - n/a
     - Legalization failed, 1,646 sites short: the channel's partial
       blockage (40%) and the fence together left too little room. The
       store's channels now carry the fence alone.
   * - uhd-place-3
     - no blockage in the store's channels
     - -124
     - 586 edges
     - The stage 3 lane compare gathered 16 lanes along the channel
       (``s4_send``). The fabric outputs missed by 76 ps: their port
       buffers were legalized into the rows above the store, far along the
       east edge, and each net doubled back.
   * - uhd-place-4
     - stage 3's stored signature registered at stage 2; port buffers in
       front of a macro or fence moved west of it on the pin's row
     - -67
     - 2,412 edges
     - The SRAM address select came from ``s4_seg`` through an AND4 into a
       mux; the buffer move also took the fabric inputs' buffers out of
       the core (fixed in the next trial: only buffers in front of a macro
       move).
   * - uhd-place-5
     - SRAM enables and addresses registered beside the SRAMs
     - -145
     - 1,535 edges
     - The registers' next-state logic (the stage 1 take) now crossed the
       west SRAMs.
   * - uhd-place-6
     - those registers moved back into the tracker, where their inputs are;
       their outputs drive the long wires
     - -115
     - 1,819 edges
     - The forwarded signature gathered the merged row's lane along the
       channel.
   * - uhd-place-7
     - the forwarded signature taken from stage 2's own stored signature
       or stage 3's CRC (the equality is argued in ``dptx_sigstore``)
     - -12
     - 1,044 edges
     - The stage 2 load enable (272 loads) came from the tracker's
       ``s2_kind`` through five buffers.
   * - uhd-place-8
     - the row-wide loads and the forward flag registered as copies in the
       store unit
     - +23
     - 1,561 edges
     - Every clock met. The overflow lay over the west SRAMs in the fabric
       band, where the 545 fabric outputs crossed within a 72-um pin span.
   * - uhd-place-9
     - channel 14 um, fabric output pins over 100 um of the east edge
     - -59
     - 412 edges
     - The channel's vertical overflow stayed near zero (16 edges), so 14 um
       serves. The miss was one unrepaired wire to an SRAM's ``we_in``
       (three INVx1 in series), which the tree stage's repair mends.
   * - uhd-place-10
     - cells added by repair and the tree join the fence of their loads
       before each legalization (``flow/regions.tcl``)
     - +68
     - 452 edges
     - Met with 8% of the period in hand. See below.

uhd-place-10 at SS, ``func``, worst slack per clock in ps:

=========== ======= ==========
Clock       Slack   Period
=========== ======= ==========
lclk        +68     800
hclk        +229    1,600
pxclk       +449    1,667
fclk        +137    1,000
s_axi_hclk  +354    1,600
phy_hclk    +659    1,600
=========== ======= ==========

``shift`` meets setup everywhere but one recovery check on the pixel reset
synchronizer (-0.09 ps on ideal clocks), which the clock tree changes.

Channel width
-------------

Each 256x256 carries 523 signal pins at 0.144 um on its inner face, so a
mirrored pair puts 1,046 pins into its channel, and the column of two pairs
2,092. Every store net stays in the column: the wide stages are fenced there,
so the read data (1,024 wires), the write data (256 nets of four pins) and
the registered controls run vertically on M3, M5 and M7, about 64 tracks an
um together. A cut through the channel at mid-height meets about 768 of
them, which at 75% of the tracks (the router's adjustment) needs about
16 um. The trial route of uhd-place-9 found less: with 14 um, vertical
overflow in the column was 16 gcell edges, all with free tracks, because
the placer puts each bit's read mux and row registers between its SRAMs'
pins. The channel is 14 um, 10 um of rows between the halos, and the fence
held 2,733 cells at the floorplan.

M6 over the store
-----------------

Over a macro only M5 to M7 are free, and M6 (0.064-um pitch) is the only
horizontal layer: 2,625 tracks over the 168-um block, 1,562 of them within
the 100-um span of the fabric output pins. The fabric outputs take 545 of
those 1,562 (35%). The tracker's interface to the fenced store unit crosses
the west SRAMs too: 98 nets (SRAM enables and addresses, the stage flags,
``s3_crc`` and the two stored signatures), plus the lclk tree's branches
into the channel and the scan chains' passes, 30 to 40 nets. No read or write
data net crosses a macro. Global routing at uhd-place-10 left 452 gcell
edges over the adjusted capacity, all with free tracks, at the SRAMs' pin
faces (M2 and M4) at mid-height, where the store unit is densest.

Layout picture: ``make pictures`` draws the placement by unit with the SRAMs
labelled once the derivative is routed.

Not checked at this stage: hold, skew and insertion (no tree), detailed
routing, IR drop.

Clock tree and routing
======================

These runs took the placed design of commit 93a530e through the clock tree,
routing and fill with ``flow/cts.tcl``, ``flow/route.tcl`` and
``flow/final.tcl``. Timing is at SS in ``func`` unless a line says otherwise,
and latencies are the middle of the early and late arrival at the register
clock pins.

Clock roots and the divider
---------------------------

The first tree put lclk at 537 to 613 ps. The placer had left the divider
flop in the north-east corner next to the registers that read
``hclk_phase``, with three repair buffers between the flop and ``u_buf``, so
the hclk source path alone took 373 ps. The tree builder then held every
lclk register back to meet the hclk registers, and it also copied the hclk
mux 18 times into the leaves.

We now move every clock mux to its own pin and the divider, its clock
buffer and the hclk mux to the lclk pin, and fix them there. The flop drives
a new inverter for ``u_buf`` and a buffer for the phase loads, the nets up to
the hclk mux get no tree, and the divider path takes strong super-low-Vt
cells. The SRAM clock pins and the two forwarded clock buffers are taken off
before the tree and hung beside the nearest leaf buffer afterwards, an SRAM
through a new buffer of the leaf's cell.

.. list-table::
   :header-rows: 1

   * - Tree
     - lclk (ps)
     - hclk (ps)
     - lclk and hclk crossing skew (ps)
   * - first run, roots where placed
     - 537 to 613
     - 534 to 632
     - not measured
   * - roots at their pins, divider split, RVT divider
     - 300 to 326
     - 386 to 413
     - 99 (after four trunk buffers were taken off)
   * - as above, super-low-Vt divider path
     - 273 to 291
     - 294 to 306
     - 32

Register file pins
------------------

The first detailed route left 607 violations, all M4 shorts and spacing
between signal and supply pins of the register files whose pins face west.
A via dropped on such a pin gets an M4 patch on its east side, and the supply
pins begin 24 nm inside the macro. An M5 obstruction over those pin columns,
held only while the router runs, brought the count to one.

The one left is the 32 nm gap between ``g_sig[1]`` and ``g_sig[2]`` of the
signature store. Their M4 obstructions are wide metal, which needs 72 nm, so
the route cannot close until the floorplan leaves at least that much between
the two store pairs. A run with the gap at 80 nm routed with no violation.

Hold after routing
------------------

Repair on estimated wires left hold 5 ps in hand, and sign-off's timing on
the routed layout still found ``scan_in[0]`` to ``u_rsenc0/b2[4]`` at
-2.1 ps in ``shift`` at FF. With a hold margin of 10 ps in the repairs, every
mode and corner met.

.. list-table::
   :header-rows: 1

   * - Layout (store gap 80 nm, hold margin 10 ps)
     - Figure
   * - setup WNS over all modes and corners
     - +67.6 ps (sign-off)
   * - hold WNS over all modes and corners
     - +6.9 ps (shift FF, sign-off)
   * - lclk insertion and skew, after extraction
     - 297 to 310 ps, 13 ps
   * - hclk insertion and skew, after extraction
     - 295 to 318 ps, 23 ps
   * - lclk and hclk crossing registers
     - 12 ps
   * - fabric stages A and C against the fclk mean
     - within 8 ps
   * - hold buffers
     - 384 um2, 4.4% of the standard-cell area
   * - router violations
     - 0

What is open
------------

The store gap needs the floorplan change above before the flow in
``build/pnr`` routes clean. On the layout with the 80 nm gap, sign-off's
slack, clocks, routing, placement, macros, grid, corners, parasitics, drc
and lvs checks passed, with the SRAMs and register files as black boxes
drawn by their LEF pins. Its electrical check fails on 115 input ports
that meet logic with no buffer, which the placement stage has to add. Power
and IR were not run.

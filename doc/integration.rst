longridge-dptx integration notes
================================

longridge-dptx is a flat hard block, ``longridge_dptx``, with a core of about
190 by 146 um. The SoC carries two instances, one per USB-C port, and they
share nothing: each has its own PHY, its own ``lclk`` and its own register
port. Pixels come in at the north edge, the PHY is on the south edge, and a
fabric bus of another block crosses from west to east. These notes say what
the SoC must provide. The ports and registers are specified in
*longridge-dptx interface*, and the design in *longridge-dptx specification*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Source
     - Frequency
     - Relation
   * - ``lclk``
     - PHY PLL, south
     - 1.25 GHz
     - line rate / 16, the block's main clock
   * - ``pxclk``
     - display engine, north
     - 600 MHz at most
     - asynchronous to the rest
   * - ``fclk``
     - memory fabric, west
     - 1.0 GHz
     - asynchronous, pass-through flops only
   * - ``sclk``
     - test controller, west
     - 100 MHz
     - scan shift only

hclk is made inside the block by dividing ``lclk`` by two, and leaves it twice.
``phy_hclk`` goes south with ``phy_tx_data``, and the PHY must capture the data
with it. ``s_axi_hclk`` goes north, and the AXI4-Lite master must run its
interface to the block on it, or cross into it with a synchronizer of its own.
hclk's phase against ``lclk`` is set anew at every reset, so no logic outside
may make its own copy of hclk from ``lclk``. Both forwarded clocks stop low
while ``lrst_n`` is held, and neither runs without ``lclk``. Register access
therefore needs the PHY PLL running.

The PHY status inputs ``phy_lane_ready`` and ``phy_pll_locked`` are timed as
synchronous inputs on hclk, so the PHY must launch them from ``phy_hclk``.

Resets
------

``lrst_n``, ``pxrst_n`` and ``frst_n`` are active low and may be asserted
asynchronously in any order. The block synchronizes every release itself.
Each reset must be held for its minimum length from the specification
(section Resets) while every clock it reaches runs: ``lclk`` and ``pxclk``
for ``lrst_n`` and for ``pxrst_n``, and ``fclk`` for ``frst_n``. A reset held
while one of those clocks is stopped doesn't reach that clock's half of the
segment slots. Wherever ``lclk`` or ``pxclk`` may be stopped, as at power-up
or with the display engine gated off, assert ``lrst_n`` and ``pxrst_n``
together and release them after both clocks have run for the minimum lengths.
The order of release is free.

The AXI master must be reset with ``lrst_n``, or drop any transaction in
flight, because the block forgets it and the forwarded clock stops. After
``lrst_n`` software sets ``REFRESH`` and ``IRQ_EN`` if needed and then
``CTRL.LINK_EN``, once the PHY reports lock and lane ready. The first frame
after link start is sent whole.

``frst_n`` is independent of the rest. The fabric pass-through works whatever
the state of the link side, and with ``lclk`` and ``pxclk`` stopped.

Timing at the ports
-------------------

The external delays in the specification's timing budgets are the SoC's
share of each path, from the launching flop outside to the block's pin or
from the pin to the capturing flop outside. Inputs are assumed driven by a
``BUFx4_ASAP7_75t_R`` and outputs loaded with 10 fF.

The AXI4-Lite delays count against ``s_axi_hclk`` at the block's pin, and the
PHY output delay against ``phy_hclk`` at its pin. The block launches the data
from the same clock tree as the forwarded clock, so the budget covers the SoC's
wires only if the forwarded clock and its data are routed together to their
receiver. Any skew that the SoC adds between them comes out of its share.

Fabric bus
----------

The fabric bus is another block's 544-bit read return (512 data and 32 ECC
bits) with its valid. It enters on the west edge and leaves on the east edge
exactly three fclk cycles later, unchanged, with no back-pressure and no ECC
check. The 545 west pins lie in a band of about 36 um at mid-height on M4 and
M6, and the 545 east pins in a band of about 70 um on M6, in the same bit
order, so the SoC can run the bus straight through. The edge pin order in the
hand-off gives every pin's position.

Power
-----

The block's supply pins are its M9 straps, and power runs on M8 and M9 only.
The static IR drop inside the block is held within 3% on each rail, with 2 mW
for each SRAM. The SoC's own drop adds to it, so the SoC grid must take its
share of the total from what is left.

Scan
----

There are 16 scan chains, ``scan_in[n]`` to ``scan_out[n]``, each inside one
clock domain, shifted by ``sclk`` at 100 MHz with ``test_mode`` and
``scan_en`` high. In mission mode both must be tied or held low. The block is
signed off in ``func`` and ``shift``. Capture at ``sclk`` isn't timed as a mode
of its own, so the SoC's test plan must allow for that. The test ports have
4.0 ns in and out in ``shift``.

Hand-off
--------

The Makefile builds every view from a clean checkout:

* GDS and LEF of the block,
* Liberty timing models at the SS, TT and FF corners,
* the final netlist, its SPEF and the SDC of each mode (``func``, ``shift``),
* the edge pin order,
* the hold buffer area report by clock domain.

The SRAM macros have typical views only and are timed with a 10% derate, so
every timing figure that passes through them is an estimate.

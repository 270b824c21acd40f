longridge-dptx integration notes
================================

longridge-dptx is a flat hard block, ``longridge_dptx``, of 184.950 by
143.370 um in ASAP7. The SoC carries two instances, one per USB-C port, and
they share nothing: each has its own PHY, its own ``lclk``, its own register
port and its own fabric bus. Pixels come in at the north edge, the PHY is on
the south edge, and the fabric bus of another block crosses from west to
east. These notes say what the SoC must provide and how to use the hand-off
views. The ports and registers are specified in *longridge-dptx interface*,
and the design in *longridge-dptx specification*.

The block comes as two parts from the same RTL. The base part,
``longridge_dptx``, is that of releases 1.0 to 1.3. The UHD derivative,
``longridge_dptx_uhd``, is release 2.0 at 1.25 GHz and release 2.1 at
1.5 GHz, and its store holds the signatures of a 3840x2160 frame. Release
2.1 is not signed off (`Speed grades of the derivative`_). The sections from
`Hand-off views`_ to `Known weaknesses`_ are the base part's and give its
figures. `UHD derivative`_ says what differs
in the derivative and which of the base part's rules it keeps.

Release 1.4 lays the base part out again in a smaller die for the SoC's
next floorplan (`Compact outline of the base part`_), and release 1.5 lays
that outline out again with five faults of the replay tracker and the
register unit mended. The sections from `Hand-off views`_ to `Known
weaknesses`_ give release 1.2's outline and figures, and that section says
what releases 1.4 and 1.5 change.

Release 1.2 has the function of release 1.1, ``ERR`` bit 4 (PHY lost)
included, and gates the clocks of the ten SRAMs and of the pacing FIFO's
entries for power: 58.0 mW at TT on the bench's workload, against 98.5 mW in
release 1.1. It was synthesized and laid out anew on a smaller outline, so a
top built on the views of release 1.1 must take the new die size and
abstract. Every port keeps its edge and its place in the order along the
edge (sign-off's frozen check against release 1.1's floorplan), so the
SoC's routing to the block keeps its order, but the pin positions move with
the shorter edges (``doc/pin_order.rst``). The block also carries 480 spare
cells in 30 islands (``doc/spares.txt``) for a later change in metal alone.

Release 1.3 is that change. It adds ``CTRL`` bit 2, ``FULL_UPDATE``
(*longridge-dptx interface*, Registers), in metal alone on the spare cells of
release 1.2. It adds no port, and the die and the base layers are those of
release 1.2. Its abstract's pins equal release 1.2's, its clock tree and
clock wires are unchanged, and run signoff-9 measured the same setup and
hold slack, power and IR drop on it as run signoff-8 on release 1.2, so the
figures below hold for it too. ``make views13`` builds its views into
``build/eco13/pnr/views``, and its timing models pass the same comparison
with the routed block (none optimistic by more than 1 ps). A top that was
built on release 1.2's views takes release 1.3's GDS, netlist and SPEF.

Release 1.2 was signed off by run signoff-8, which built the layout of commit
aa70a8a from an empty build folder and passed every check of the sign-off
command that applies to the block. The figures below come from that run,
from the project's own checks that followed it, or from the views of the
same layout, unless they name another run or release. Of them, only the
sign-off figures were measured again on release 1.3's layout. Some sections also give figures of
release 1.0's layout, from run signoff-2 (commit 5bb2c05) or from the views
of release 1.0, which were not measured again on release 1.2. Each such
figure is marked as release 1.0's where it is given, and it shows the size
of the figure, not release 1.2's value. Release 1.2's own figures are in the
table under `Corners and sign-off figures`_ and in the run record
*Releases*. What remains weak is listed under `Known weaknesses`_.

Hand-off views
--------------

``make views`` builds every view from the final routed database into
``build/pnr/views``, from the layout of the release:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``longridge_dptx.gds``
     - the layout, merged with the standard cells; the SRAMs and register
       files stay empty cells, as sign-off reads them
   * - ``longridge_dptx.lef``
     - abstract: size, site, every pin on its layer and position, the M9
       supply pins and the obstructions
   * - ``longridge_dptx_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of ``func``, one corner each
   * - ``longridge_dptx_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics; the kit has one set of extraction rules, so the
       three carry the same values
   * - ``longridge_dptx.v``
     - the final netlist, without taps and fill
   * - ``longridge_dptx_func.sdc``, ``_shift.sdc``
     - the block's constraints of each mode as the router wrote them, with
       the port delays tied to the registers that they count from
   * - ``longridge_dptx_model.sdc``
     - port budgets against each clock at its pin, for a top that reads the
       Liberty model
   * - ``pin_order.rst``, ``hold_buffers.rpt``
     - the edge pin order, named by the layout's commit, and the hold buffer
       report

The models are extracted at SS, TT and FF with the block's own 5% derates
(10% on the SRAMs) in their arcs, and without clock uncertainty. The top must
therefore give the block instances a cell derate of 1.0 and add its own
uncertainty. Read one corner a session: with several loaded, the fast model
can take the slow corner's arcs. The model's area is the die's,
26,516.3 um2. `Timing with the models`_ says how the arcs are made and what
they assume of the top.

Outline and pins
----------------

The origin is the lower-left corner, and the core lies 1.08 um inside the die
on every side. The abstract names the site ``asap7sc7p5t`` and allows every
orientation (``SYMMETRY X Y``). Every pin touches its die edge and has one
rectangle.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 12 24

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um from the origin)
   * - North
     - pixel stream with ``pxclk`` and ``pxrst_n``, then AXI4-Lite with
       ``irq`` and ``s_axi_hclk``
     - 234
     - M5
     - x 7.644 to 98.460, and 114.444 to 184.332
   * - South
     - ``lclk``, ``lrst_n``, ``phy_hclk``, PHY status and ``phy_tx_data``
     - 136
     - M5
     - x 19.068 to 87.228
   * - West
     - test ports, then the fabric input with ``fclk`` and ``frst_n``
     - 582
     - M4, M6
     - y 11.820 to 34.764, and 55.884 to 91.728
   * - East
     - fabric output
     - 545
     - M6
     - y 37.904 to 109.712

*longridge-dptx edge pin order* lists every pin in order along its edge
with its layer and position. It is generated from the final DEF, and the
abstract's check holds both the abstract and the table against that DEF
(``make check-lef``).

The block's tracks start at the offsets in its DEF: M4 and M5 at 12 nm with
a 48-nm pitch, M6 at 16 nm with a 64-nm pitch. If the top's tracks start at
the same offsets, an origin at a multiple of 10.8 um in x and 8.64 um in y
puts every pin on a track of the top and every supply pin on a 5.4-um grid.

Routing over the block
----------------------

The top may route nothing over the block. The abstract blocks M1 to M8 over
the whole die, and M9 everywhere except on the block's own supply pins, so
that the top's M9 straps can land on them. The layers above M9 are left free
for the bumps and their connection to the straps.

We chose this because signals use M2 to M7 up to the edge of the block and
the parasitics and models hold no metal above them. A wire of the top on M8
over the block would couple to M7 signals that the block's timing has never
seen. At 185 by 143 um the block costs little to route around, and the
fabric bus, the one wide bus that passes the block, goes through it.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are pins on M9 only: 35 straps of each net, 0.544 um wide
at a pitch of 5.4 um for each net, over the whole height of the core. The
nets alternate, so a strap of the other net lies 2.7 um away. The first
``VSS`` strap is centred at x = 2.280 um and the first ``VDD`` strap at
4.980 um. The top feeds the block over these straps, from bumps or from its
own M9 grid laid on them.

Every strap of the block is on M9, and M8 carries none. The cell rails on M1
reach the straps through two-column via stacks, and the SRAMs' M4 supply
pins through four-column stacks. The SRAMs have no halo in the grid, so the
rails along their edges keep their stacks.

The drops of the levels add. The block's share of the chip's budget is a
static drop of at most 3% on each rail (21 mV at TT, 0.7 V), measured with
the straps fed over their whole length, so the SoC's grid and bumps must hold
their own drop to the chip's total less that. Sign-off measured 1.59% at
worst on release 1.2's layout (run signoff-8), and its worst places are not
recorded in these notes. The table gives release 1.0's figures from run
signoff-2, with places on that release's larger die:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop, release 1.0 (run signoff-2)
     - At, on release 1.0's layout
     - Share of the block's 3%
   * - ``VDD``
     - 13.4 mV, 1.92%
     - a cell of the pacing FIFO, ``u_pacefifo2/_06793_`` at (52.38, 42.93) um
     - 64%
   * - ``VSS``
     - 12.8 mV, 1.83%
     - the staging register file ``u_stage0/u_sram`` at (40.66, 31.20) um
     - 61%

The SRAMs' currents in the analysis come only from their Liberty views and
the plan's allowance of 2 mW each, so these drops are estimates. We ask the
SoC to keep the whole 3% for the block rather than the measured figure.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Entry
     - Frequency
     - Relation
   * - ``lclk``
     - south pin, from the PHY PLL
     - 1.25 GHz
     - line rate / 16, the block's main clock
   * - ``pxclk``
     - north pin, from the display engine
     - 600 MHz at most
     - asynchronous to the rest
   * - ``fclk``
     - west pin, from the memory fabric
     - 1 GHz at most
     - asynchronous, pass-through flops only
   * - ``sclk``
     - west pin, from the test controller
     - 100 MHz
     - scan shift only
   * - ``phy_hclk``
     - south pin, out
     - 625 MHz
     - ``lclk`` divided by two inside the block, forwarded to the PHY
   * - ``s_axi_hclk``
     - north pin, out
     - 625 MHz
     - the same divided clock, forwarded to the AXI4-Lite master

hclk is made inside the block by dividing ``lclk`` by two, and leaves it
twice. The PHY must capture ``phy_tx_data`` with ``phy_hclk`` and launch its
status inputs from it. The AXI4-Lite master must run its interface to the
block on ``s_axi_hclk``, or cross into it with a synchronizer of its own.
hclk's phase against ``lclk`` is set anew at every release of ``lrst_n``, so
no logic outside may make its own copy of hclk from ``lclk``. Both forwarded
clocks stop low while ``lrst_n`` is held, and neither runs without ``lclk``,
so register access needs the PHY PLL running.

The forwarded clocks leave the block some time after the ``lclk`` edge that
makes them. The models carry this delay as an arc from ``lclk`` to each
forwarded clock pin, measured on the routed block of each release. Release
1.2 drives each forwarded clock through another buffer cell
(*longridge-dptx specification*, Clock transition), so its arcs differ from
release 1.0's below, which were measured in run signoff-2. Its models carry
its own:

.. list-table::
   :header-rows: 1

   * - Rising edge at the pin, from ``lclk`` (ps), release 1.0
     - SS
     - TT
     - FF
   * - ``phy_hclk``, early and late
     - 310 and 359
     - 234 and 269
     - 191 and 220
   * - ``s_axi_hclk``, early and late
     - 295 and 342
     - 221 and 255
     - 180 and 207

Inside the block of release 1.0 the trees reached their registers within
these spans (ps, ``func``, the project's clock tree check on the extracted
layout of run signoff-2). The crossing row holds the lclk and hclk
registers that exchange data:

.. list-table::
   :header-rows: 1

   * - Clock, release 1.0
     - SS
     - TT
     - FF
     - Skew at SS
   * - ``lclk``
     - 291.2 to 305.2
     - 214.0 to 228.3
     - 169.6 to 184.8
     - 14.0
   * - hclk
     - 290.4 to 309.9
     - 217.8 to 232.3
     - 177.3 to 189.4
     - 19.6
   * - ``pxclk``
     - 155.4 to 159.6
     - 111.3 to 117.2
     - 87.3 to 93.9
     - 4.2
   * - ``fclk``
     - 201.5 to 215.7
     - 145.7 to 157.5
     - 115.1 to 124.4
     - 14.3
   * - ``lclk`` and hclk crossing
     - 290.4 to 305.5
     - 214.9 to 230.3
     - 171.2 to 189.0
     - 15.1

Release 1.2 adds clock gates at the level of the leaf buffers. On its layout
(run signoff-8) the same check gives ``lclk`` at 290.4 to 321.0 ps at SS,
the latest sink being an SRAM read clock, and hclk at 294.4 to 312.7 ps. Its
skews at SS are 30.5 ps on ``lclk``, 18.3 ps on hclk, 6.0 ps on ``pxclk``,
7.6 ps on ``fclk`` and 17.9 ps at the crossing (run record *Power*, and
the results in *longridge-dptx*).

Every clock path is held to an 80-ps transition in both modes
(``set_max_transition -clock_path``). On release 1.2 the worst pin is at
60.7 ps at SS, clock gate pins included (run signoff-8). On release 1.0 (run
signoff-2) the worst pin was the input of an hclk trunk buffer, at 69.5 ps
at SS, and the forwarded clocks left their pins with 39.2 ps (``phy_hclk``)
and 39.0 ps (``s_axi_hclk``) at SS into the 10-fF load.

The pixel, fabric, PHY status and test port budgets below count from the mean
clock arrival at the registers on those ports. Sign-off measured these means
on release 1.0's layout in run signoff-2 (ps). Release 1.2's trees and
registers moved with its new layout, and its means are not recorded in
these notes:

.. list-table::
   :header-rows: 1

   * - Port registers, release 1.0
     - Mode
     - SS
     - TT
     - FF
   * - ``pxclk``, 126 registers
     - ``func``
     - 160.9
     - 117.5
     - 93.9
   * - hclk, 216 registers
     - ``func``
     - 302.9
     - 229.3
     - 189.2
   * - ``fclk``, 1,091 registers
     - ``func``
     - 212.0
     - 156.3
     - 126.0
   * - ``sclk``, 1,470 registers
     - ``shift``
     - 393.8
     - 289.4
     - 230.4

Sign-off extracts the layout itself, while the project's check reads its own
extraction and takes the middle of each register's early and late arrival,
so a mean here can lie a few ps outside the span above. The top must
balance the registers that talk to those ports to the means of the release
that it uses. A top that clocks them at the block's pin time instead loses
the whole insertion delay. Timed against the clocks at the pins at SS, the
routed block of release 1.0 missed setup on the fabric outputs by 138.2 ps,
and hold on the fabric and pixel inputs by 159.7 and 81.2 ps (run record
*Hand-off views*, views of run signoff-2).

Resets
------

``lrst_n``, ``pxrst_n`` and ``frst_n`` are active low and may be asserted
asynchronously in any order. The block synchronizes every release itself, and
the order of release is free. Each reset must be held for its minimum length
while every clock it reaches runs:

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - Reset
     - Minimum length
     - At full rate
     - Alone, it resets
   * - ``lrst_n``
     - 8 ``lclk`` + 4 ``pxclk`` cycles
     - 13.1 ns
     - the lclk and hclk logic and registers, and through ``pxclk`` ingest
       and its slot state. hclk and both forwarded clocks stop low, and a
       register access in flight is lost
   * - ``pxrst_n``
     - 4 ``pxclk`` + 4 ``lclk`` cycles
     - 9.9 ns
     - the pixel logic and the link side's slot state. The line runs on
       with fill rows
   * - ``frst_n``
     - 4 ``fclk`` cycles
     - 4.0 ns
     - the three stage valid flops of the fabric pass-through. Beats in
       flight are lost and ``fab_out_valid`` falls at once

A reset held while one of its clocks is stopped doesn't reach that clock's
half of the segment slots. Wherever ``lclk`` or ``pxclk`` may be stopped, as at
power-up or with the display engine gated off, assert ``lrst_n`` and
``pxrst_n`` together and release them after both clocks have run for the
minimum lengths. The AXI master must be reset with ``lrst_n``, or drop any
transaction in flight. ``frst_n`` is independent of the rest, and the fabric
pass-through works with ``lclk`` and ``pxclk`` stopped.

Port budgets
------------

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF. The external delay is the SoC's share of each path, from the launching
flop outside to the block's pin or from the pin to the capturing flop
outside. The minimum external delay is 0 on every interface.

.. list-table::
   :header-rows: 1
   :widths: 18 26 14 14 28

   * - Interface
     - Clock and reference
     - Period (ns)
     - External delay, max (ns)
     - Left in the block (ns)
   * - Pixel stream in and out
     - ``pxclk``, mean register arrival
     - 1.6667
     - 0.750
     - 0.867
   * - AXI4-Lite in and out
     - ``s_axi_hclk`` at its pin
     - 1.600
     - 0.800
     - 0.752
   * - PHY data out
     - ``phy_hclk`` at its pin
     - 1.600
     - 0.640
     - 0.912
   * - PHY status in
     - hclk, mean register arrival
     - 1.600
     - 0.640
     - 0.912
   * - Fabric in and out
     - ``fclk``, mean register arrival
     - 1.000
     - 0.550
     - 0.420
   * - Test ports (``shift``)
     - ``sclk``, mean register arrival
     - 10.0
     - 4.0
     - 5.700

The block launches the AXI and PHY data from the same clock tree as the
forwarded clock, so these budgets cover the SoC's wires only if each forwarded
clock and its data are routed together to their receiver. Any skew that the
SoC adds between them comes out of its share. The PHY status inputs are
synchronized inside and bounded to one hclk period. An assertion of
``lrst_n`` reaches the lclk logic, and one of ``pxrst_n`` the pxclk logic,
within one lclk period of the pin (0.8 ns at 1.25 GHz, 0.667 ns at 1.5 GHz),
and one of ``frst_n`` reaches the fclk logic within 1.0 ns, a quarter of each
bound from the pin to the reset's synchronizer. The hclk logic takes
``lrst_n`` through a two-flop synchronizer first. The bounds count from the
pin, so the SoC's reset wire is outside them.

Timing with the models
----------------------

Each model is one cell with a clock pin per clock (``lclk``, ``pxclk``,
``fclk``), setup and hold checks on the inputs and clock-to-output arcs on the
outputs. Liberty has no way to name hclk, so a model relates every hclk
register at the AXI and PHY ports to ``lclk``. The top defines ``phy_hclk``
and ``s_axi_hclk`` as ``lclk`` divided by two at the block's pins, which the
model's arcs from ``lclk`` then delay, and sets two ``lclk`` cycles for setup,
with hold at the shared edge, between those clocks and ``lclk``. The hclk
registers behind the AXI and PHY status inputs keep hclk's setup
uncertainty, given from the forwarded clocks to ``lclk``.
``longridge_dptx_model.sdc`` does all of this.

The model writer gives its clock-to-output arcs without the derates and
gives the forwarded clocks no arc at all. The view flow therefore replaces
every output arc by the arrivals of the routed block, with its derates,
measured at each point of a table of clock transition (0 to 320 ps) and
output load (1 to 80 fF). The load is what the top adds at the pin: an
output pin has no capacitance of its own in the model, since the wire inside
the pin is in its arcs. The setup and hold checks of the inputs come from the
model writer, which derates them correctly.

A forwarded clock and the hclk registers that launch or capture its data
share the divider, the hclk mux and the first tree buffers. The routed block
credits the variation of that shared path (clock reconvergence), but a top
cannot see inside the model, so the view flow puts the credit into the arcs
of these ports. It lowers the setup and hold checks of the AXI and PHY
status inputs, and it lowers the late arcs and raises the early arcs of the
AXI and PHY data outputs. The credit is the block's own under the budgets of
``longridge_dptx_model.sdc``, taken with the sharpest ``lclk`` edge where it
is smallest. On the layout of release 1.0 it was:

.. list-table::
   :header-rows: 1

   * - Ports, release 1.0
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - AXI4-Lite, ``irq``
     - 36.4
     - 27.1
     - 22.0
   * - ``phy_tx_data``, ``phy_pll_locked``, ``phy_lane_ready``
     - 37.0 (30.7 on ``phy_lane_ready[3]``)
     - 27.5 (22.7)
     - 22.3 (18.3)

The credit is valid only when these ports are timed against their forwarded
clock, as the interface requires: the AXI4-Lite master on ``s_axi_hclk`` and
the PHY on ``phy_hclk``. A path between these ports and any other clock would
come out optimistic by the credit, so the top must not time them against
``lclk`` or a clock of its own. A Liberty clock insertion delay on the pin
(``min_clock_tree_path`` and ``max_clock_tree_path``) cannot carry the credit,
because the timer credits only a path that it sees pin by pin. The models
keep these attributes only as the insertion delays for the top's clock tree
builder.

Two effects of the sign-off timer are added to the arcs, so that they are
never faster than the block's sign-off timing. The timer carries the slew of
the held ``test_mode`` net through the clock muxes, which makes each clock up
to 1.4 ps later at SS (0.8 ps at TT, 0.5 ps at FF). It also drives an input
pin without a delay in the wire between the pin and the first cell, while the
top's timer lumps that wire into the pin's capacitance and the model's checks
count it again. The late arcs and the hold checks take the first effect, the
hold checks of each input the second (up to 3.5 ps on the longest wires of
the fabric input).

``make views-timing`` times every port of the routed block flat and through
each model, under ``longridge_dptx_model.sdc``, and fails if a model's slack
is larger than the block's by more than 1 ps at any port, corner and check.
In release 1.2's release run it passed 2,900 checks of 1,490 ports at each
corner (run record *Releases*). The spread below, and the figures that
follow it in this section, were measured on the release 1.0 layout (commit
1dbe2ee, run record *Hand-off views*), where every corner passed too. The
model's slack minus the block's, in ps (a negative figure means that the
model is pessimistic):

.. list-table::
   :header-rows: 1

   * - Corner, release 1.0
     - Outputs, setup
     - Outputs, hold
     - Inputs, setup
     - Inputs, hold
   * - SS
     - -7.4 to +0.2
     - -8.6 to +0.7
     - -2.7 to +0.5
     - -1.8 to +0.3
   * - TT
     - -8.0 to +0.1
     - -8.6 to +0.5
     - -1.7 to +0.4
     - -2.0 to 0.0
   * - FF
     - -8.4 to +0.1
     - -8.6 to +0.4
     - -1.1 to +0.3
     - -2.2 to 0.0

The pessimism that remains has three causes. At the AXI and PHY ports the
block cancels the ``test_mode`` slew inside the shared clock path, while the
model takes it on, which costs 1.5 to 2.7 ps at SS. Where an output's early and
late arrival lie closer than twice the credit, the credited arcs cross, and
the timer takes the worse one for each check. This costs up to 8.6 ps on
``phy_tx_data[116]`` and 6 ps on ``s_axi_rdata[19]``, and 1.5 ps or less on
the other AXI and PHY outputs. The wire allowance at the inputs is taken with
the sharpest edge at the pin, so the fabric inputs keep up to 2.2 ps of hold
pessimism.

The comparison holds for the drivers and loads of the port budgets. With a
``BUFx2_ASAP7_75t_R`` on every input and 15 fF on every output, we found the
release 1.0 model up to 1.2 ps optimistic on the fabric ports and 1.5 ps late
on the forwarded clocks' late arrival at SS. A top with weaker drivers than the
budgets should keep 2 ps of margin on those paths or time them flat. For the
final check of the SoC, timing flat with the netlist and the SPEF
(``read_spef -path`` for each instance) remains the reference.

Fabric pass-through
-------------------

The fabric bus is another block's 544-bit read return (512 data and 32 ECC
bits) with its valid. It enters on the west edge and leaves on the east edge
exactly three ``fclk`` cycles later, unchanged: stage A captures at the first
edge, B at the second and C at the third, and C drives the east pins. There is
no back-pressure and no ECC check. The west pins of the bus lie in a band of
35.8 um on M4 and M6, and the east pins in a band of 71.8 um on M6, in the
same bit order, so the SoC can run the bus straight through. Inside, stage C
drives about 90 um of M6 across the signature store to the east pins. The
1,091 stage registers at the ports were clocked within 7.0 ps of their mean
at SS on release 1.0's layout (sign-off, run signoff-2).

Scan
----

There are 16 scan chains, ``scan_in[n]`` to ``scan_out[n]``, each inside one
clock domain and shifted by ``sclk`` with ``test_mode`` and ``scan_en`` high.
In mission mode both must be tied or held low. The lengths below are those
of release 1.0's netlist (run signoff-2). Release 1.1 added seven flops to
chain 12, which then held 393. Release 1.2 stitched its chains anew by the
same rules, and its lengths are not recorded in these notes.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Length in release 1.0 (flops)
   * - 0 to 11
     - ``lclk``
     - 907 or 908
   * - 12
     - hclk
     - 386
   * - 13
     - ``pxclk``
     - 209
   * - 14 and 15
     - ``fclk``
     - 817 or 818

A load of release 1.0 took 908 ``sclk`` cycles, 9.1 us at 100 MHz. In run
signoff-2 the project's scan check shifted 3,457 bits through the 16 chains
of release 1.0's final netlist and lost none, and in release 1.2's release
run it shifted 3,450 bits through the chains of release 1.2 and passed.

In ``shift`` the clock muxes pass ``sclk`` into all four trees. Each mux has
a branch of its own from the buffer at the ``sclk`` pin, and the branches of
the shorter trees carry delay buffers, so that every tree ends close to the
``sclk`` mean that the test port budgets count from. At SS the ``sclk``
registers of release 1.0 lay between 356.7 and 397.7 ps (run signoff-2). The
block is signed off in ``func`` and ``shift``. Capture at ``sclk`` isn't
timed as a mode of its own, so the SoC's test plan must allow for that.

Corners and sign-off figures
----------------------------

Setup is signed off in both modes at SS (0.63 V, 100 C) and hold at SS, TT
and FF, with 5% OCV. The SRAMs and register files have typical views only. Their
delays are derated by the kit's widest corner spread of a register's
clock-to-output delay on top of the 5% OCV (late 1.67 at every corner, early
0.63), their setup checks by 1.59, so every figure that passes through them
is an estimate. The views exist at the same three corners.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Run signoff-8, layout of commit aa70a8a (release 1.2)
   * - Setup slack
     - +51.1 ps, ``func`` at SS
   * - Hold slack
     - +9.4 ps at FF, the worst over modes and corners
   * - Power
     - 58.0 mW at TT on the bench's workload (98.5 mW in release 1.1)
   * - Standard-cell area
     - 7,945.4 um2, with 7,209.7 um2 of SRAMs beside it
   * - Utilization
     - 59.3% routed, 51.8% at the floorplan (52.0% with the spares)
   * - Die
     - 184.950 by 143.370 um, 26,516.3 um2
   * - Hold buffers
     - 3,521 cells, 235.55 um2, 2.96% of the standard-cell area (``lclk``
       1,986 and 117.60 um2, hclk 224 and 15.24, ``pxclk`` 248 and 16.96,
       ``fclk`` 1,063 and 85.76)
   * - Clock transition
     - 60.7 ps at SS, against 80 ps, clock gate pins included
   * - Static IR drop
     - 1.59% at worst, against 3%
   * - DRC
     - no marker in a judged rule, on 57 of the die's 285 windows; no V1
       corner pair under 30 nm over the whole die

Known weaknesses
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure
     - State
   * - Model credit for the shared clock path
     - valid only with the AXI and PHY ports timed against their forwarded
       clocks
     - a rule for the top
   * - Models pessimistic at the AXI and PHY outputs
     - up to 8.6 ps at ``phy_tx_data[116]``, where the credited arcs cross
       (release 1.0's models)
     - flat timing recovers it
   * - Models with weaker drivers than the budgets
     - up to 1.2 ps optimistic on the fabric ports and 1.5 ps on the
       forwarded clocks with ``BUFx2_ASAP7_75t_R`` and 15 fF (release 1.0's
       models)
     - keep 2 ps of margin
   * - Hold slack of the block
     - +9.4 ps at FF, the worst over modes and corners
     - met, small; time the block flat at FF in the SoC
   * - Surviving mutant
     - ``ring_ready inverted`` survives the bench (29 of 30 caught). A
       fault that lets ``ring_ready`` change at a rising hclk edge would
       start the staging reader ahead of the writer (*Design review*,
       row 17)
     - not covered by the bench
   * - Fast ``pxclk`` in one bench run
     - the ``oversize`` run drives ``pxclk`` at 0.25 ns, beyond the specified
       600 MHz, to show the slot order at any clock ratio (*Design review*,
       row 18)
     - shows no timing; timing is signed off at 600 MHz
   * - SRAM views
     - typical timing only, derated late 1.67 and early 0.63; power and IR
       drop from the Liberty views and a 2-mW allowance
     - estimate
   * - DRC coverage
     - the sign-off deck ran on 57 of the die's 285 windows in run
       signoff-8 (release 1.2); the project's own search covers the V1
       corner rule over the whole die
     - sampled
   * - Scan capture
     - not timed at ``sclk``
     - for the test plan
   * - Views not tried in a top
     - no top was placed, routed or timed with the abstract and models
     - open

The views of run signoff-1 (commit 14691c4) are superseded. Its grid had
straps on M8 and failed the IR drop limit, so its abstract and models must
not be used.

Compact outline of the base part
--------------------------------

Release 1.4 is the base part laid out again in a die of 170.748 by
131.22 um (22,406 um2), where releases 1.2 and 1.3 take 184.95 by
143.37 um (26,516 um2). It saves 4,110 um2 a part, 15.5%, and 8,220 um2 for
the SoC's two base parts. Its function is release 1.3's, with ``CTRL``
bit 2 (``FULL_UPDATE``) as an ordinary register, and lclk stays at
1.25 GHz. The SoC's next floorplan, with the two base parts in the smaller
outline, takes release 1.5's GDS and views. A floorplan built around
release 1.2's or 1.3's die keeps those releases, which still build from
their commits.

Release 1.5 keeps release 1.4's die, ports, pin positions and supply grid.
Its RTL mends the tracker's frame number after ``lrst_n``, its frame state
and ``ERR`` bit 3 after a ``LINK_EN`` clear or ``pxrst_n``, its refresh
division at a held frame start, ``FRAMES`` against ``FRAME_NUM``, and a
counter write without strobes, as *longridge-dptx interface* and
*longridge-dptx specification* state them. Its constraints time the SRAM
views at SS and FF with the derate that the specification derives from the
kit's corner spread, so every SRAM-launched path is an estimate. The
netlist, SPEF and models change with the new layout, and a top must take
them with the GDS.

Every port keeps its name, its edge and its place in the order along the
edge, which sign-off's frozen check holds against release 1.1's floorplan,
and the abstract's check against release 1.2's pin table. The pin
coordinates change with the shorter edges, and the PHY group moves east
along the south edge, so a top must route to the new positions in
*longridge-dptx edge pin order, compact outline* (``doc/pin_order_compact.rst``).
The abstract, the Liberty models at SS, TT and FF, the SPEF, the netlist,
the SDC of each mode and the model SDC are made by ``make signoff`` in
``build/pnr/views``, as for release 1.2, and the supply grid keeps its
pitches with M9 straps alone.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - Releases 1.2 and 1.3
     - Release 1.4
     - Release 1.5
   * - Die (um)
     - 184.95 x 143.37
     - 170.748 x 131.22
     - 170.748 x 131.22
   * - Pins (south edge, PHY group)
     - x 19.068 to 87.228
     - x 66.636 to 132.684
     - x 66.636 to 132.684
   * - Power, TT, workload
     - 58.0 mW
     - 57.70 mW
     - 57.92 mW (estimate)
   * - Setup at SS, hold at FF (block alone)
     - +51.1 ps, +9.4 ps
     - +64.4 ps, +8.4 ps
     - +32.0 ps (store reads +35.6 ps, estimate), +9.7 ps
   * - Static IR drop
     - 1.59%
     - 1.82%
     - 2.16% (estimate)
   * - Forwarded clocks' stretch, SS and FF
     - not bounded then
     - ``phy_hclk`` -1.3 / +2.6 ps, ``s_axi_hclk`` -0.1 / +1.0 ps
     - ``phy_hclk`` -0.2 / +1.7 ps, ``s_axi_hclk`` -1.8 / +0.7 ps
   * - Forwarded clocks' rise at the pin, SS
     - not bounded then
     - ``phy_hclk`` 292.5 ps, ``s_axi_hclk`` 260.7 ps
     - ``phy_hclk`` 314.8 ps, ``s_axi_hclk`` 289.7 ps
   * - Sign-off
     - signoff-8 (1.2), signoff-9 (1.3)
     - signoff-12 (record) and release-1.4 (release)
     - signoff-14 (record) and release-1.5 (release)

Release 1.4's figures rest on the record run signoff-12 on commit aabf174
(DEF sha256 17f6401b...) and on the release run release-1.4 from a clean
clone of commit 450fb9b. Release 1.5's rest on the record run signoff-14 on
commit bcb5e3c (DEF sha256 7c72146e...) and on the release run release-1.5,
which rebuilt the same DEF from a clean clone of commit da83e8a. Each gave
SIGNOFF PASS with the release bars, with every own check passing in the
same make run.

UHD derivative
--------------

``longridge_dptx_uhd`` is built from the RTL of the base part with the define
``DPTX_UHD``. It has the same ports, registers, clocks, resets and port
budgets, and the sections `Clocks`_, `Resets`_, `Port budgets`_,
`Fabric pass-through`_, `Scan`_ and `Timing with the models`_ hold for it as
rules. Their figures are the base part's. The derivative's own figures below
were measured on its routed layout of commit 849d6c3, before sign-off.

What the SoC sees in function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Base part
     - UHD derivative
   * - ``ID`` reset value
     - 0x44505458 ("DPTX")
     - 0x44505455 ("DPTU")
   * - Signature store
     - four 256x128 SRAMs, 8,192 signatures
     - four 256x256 SRAMs, 16,384 signatures
   * - Largest frame with selective updates
     - 2560x1600 (8,000 segments)
     - 3840x2160 (16,200 segments)
   * - Oversize (``ERR`` bit 2) from segment index
     - 8,192
     - 16,384

On the derivative a 3840x2160 panel gets selective updates, where the base
part sends every frame whole, and a 4096x2160 frame (17,280 segments) is
oversize on both (*longridge-dptx interface*, Pixel stream). Software tells
the parts apart by ``ID``.

Outline and store
~~~~~~~~~~~~~~~~~

The die is 216.324 by 174.420 um (37,731.2 um2). As in the base part, the
origin is the lower-left corner, the core lies 1.08 um inside the die on
every side, and the abstract names the site ``asap7sc7p5t`` and allows every
orientation.

The store's four SRAMs (``fakeram7_256x256``, 33.25 by 84.0 um each) stand in
the south-east corner as a 2x2 block of mirrored pairs, from x = 134.688 to
215.218 um and y = 1.104 to 169.200 um. A 14-um channel between the pairs
(x = 167.938 to 181.968 um) holds the store's logic. The block's east and
south faces lie 1.1 um inside the die, and 4.1 um of rows lie between it and
the north edge of the core. The SoC sees this corner in three ways:

* The south pins end at x = 98.940 um, west of the store, and the north pins
  at x = 125.100 um. On the east edge the fabric outputs stand in front of
  the store, and no other port is there.
* The fabric outputs' port buffers stand west of the store, and each output
  runs 84 to 105 um on M6 across the SRAMs and the channel to its pin. The
  models' arcs include this wire.
* In the GDS the SRAMs are empty cells, as in the base part. Here they
  cover 11,172 um2, 30% of the die, in one corner, which a chip-level
  density or fill check must allow for.

Pins
~~~~

Every port keeps its edge and its place in the order along the edge of the
base part, which is that of release 1.1. Sign-off's frozen check compares
the derivative's pins with release 1.1's floorplan, and ``make check-lef``
holds its abstract against the base part's table, *longridge-dptx edge pin
order* (names, directions, edges and order). The positions move with the
larger die. *longridge-dptx UHD edge pin order* lists each pin with its
layer and position, and ``make check-lef`` holds it against the abstract
and the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 10 44 10 12 24

   * - Edge
     - Ports
     - Pins
     - Layers
     - Pin centres (um from the origin)
   * - North
     - pixel stream with ``pxclk`` and ``pxrst_n``
     - 126
     - M5
     - x 6.492 to 81.564
   * - North
     - AXI4-Lite with ``irq`` and ``s_axi_hclk``
     - 108
     - M5
     - x 88.716 to 125.100
   * - South
     - ``lclk``, ``lrst_n``, ``phy_hclk``, PHY status and ``phy_tx_data``
     - 136
     - M5
     - x 21.660 to 98.940
   * - West
     - test ports
     - 35
     - M4
     - y 13.980 to 41.052
   * - West
     - fabric input with ``fclk`` and ``frst_n``
     - 547
     - M4, M6
     - y 69.228 to 105.104
   * - East
     - fabric output
     - 545
     - M6
     - y 37.264 to 136.976

The AXI4-Lite port now lies west of the store, next to the pixel stream
(x = 110.988 to 178.764 um in the base part), and the fabric outputs are
spread over 100 um of the east edge instead of 72 um. The fabric input
alternates M4 and M6 as in the base part, but from the other layer:
``fab_in_data[0]`` is on M4 here and on M6 in the base part, and 314 of the
582 west pins are on the other layer. The track offsets and the supply grid
are those of the base part, so the rule for the top's origin under
`Outline and pins`_ holds unchanged.

Supplies and power
~~~~~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are pins on M9 only, 39 straps of ``VDD`` and 40 of
``VSS``, 0.544 um wide at a pitch of 5.4 um for each net, over the whole
height of the core, the store included. The first ``VSS`` strap is centred at
x = 2.280 um and the first ``VDD`` strap at 4.980 um, as in the base part.
The block's share of the IR drop budget is the base part's 3% on each rail.

Power at TT on the bench's workload is 58.46 mW at 1.25 GHz (release 2.0,
run signoff-10) and 63.39 mW at 1.5 GHz (release 2.1, run signoff-11), with
a static IR drop of 1.72% at worst in release 2.1; the main line's layout at
1.5 GHz draws 63.61 mW with 3.37% on VSS (run signoff-18, over the 3%
budget at one rail end; README, What is open), both estimates, since the
SRAM views are typical only.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the derivative's views into ``build/pnr/views`` under
its own name, from the layout of the build folder:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Content
   * - ``longridge_dptx_uhd.gds``
     - the layout with the standard cells, top cell ``longridge_dptx_uhd``
   * - ``longridge_dptx_uhd.lef``
     - abstract, macro ``longridge_dptx_uhd``, 1,497 signal pins and 79 M9
       supply straps
   * - ``longridge_dptx_uhd_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of ``func``, libraries ``longridge_dptx_uhd_SS`` (and
       so on), cell ``longridge_dptx_uhd`` of area 37,731.232 um2
   * - ``longridge_dptx_uhd_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics, the same at the three corners
   * - ``longridge_dptx_uhd.v``
     - the final netlist, module ``longridge_dptx_uhd``, without taps and
       fill
   * - ``longridge_dptx_uhd_func.sdc``, ``_shift.sdc``
     - the block's constraints of each mode
   * - ``longridge_dptx_uhd_model.sdc``
     - the port budgets for a top that reads the Liberty model, the same as
       the base part's
   * - ``pin_order.rst``, ``hold_buffers.rpt``
     - the edge pin order and the hold buffer report

The models are made as the base part's and ask the same of the top: a cell
derate of 1.0 on the block, the top's own uncertainty, one corner a session,
and the AXI and PHY ports timed against their forwarded clocks only. The
shared clock credit in their arcs is the derivative's own:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - AXI4-Lite, ``irq``
     - 31.6 to 39.6
     - 23.1 to 29.7
     - 18.5 to 24.2
   * - ``phy_tx_data``, ``phy_pll_locked``, ``phy_lane_ready``
     - 36.5
     - 26.6
     - 21.2

The rising edge of each forwarded clock reaches its pin this long after the
``lclk`` edge that makes it (ps, routed block):

.. list-table::
   :header-rows: 1

   * - Clock, early and late
     - SS
     - TT
     - FF
   * - ``phy_hclk``
     - 274 and 321
     - 204 and 237
     - 166 and 192
   * - ``s_axi_hclk``
     - 281 and 330
     - 214 and 249
     - 177 and 205

``make views-timing`` passed at every corner, 2,900 checks of 1,490 ports
each, with no model optimistic by more than 1 ps. The model's slack minus
the routed block's, in ps (a negative figure means that the model is
pessimistic):

.. list-table::
   :header-rows: 1

   * - Corner
     - Outputs, setup
     - Outputs, hold
     - Inputs, setup
     - Inputs, hold
   * - SS
     - -5.0 to +0.2
     - -6.3 to +0.7
     - -3.2 to +0.6
     - -2.7 to +0.4
   * - TT
     - -7.1 to +0.1
     - -7.9 to +0.5
     - -1.8 to +0.4
     - -2.4 to +0.1
   * - FF
     - -8.3 to +0.1
     - -8.7 to +0.4
     - -1.2 to +0.3
     - -2.3 to 0.0

The largest pessimism is at ``s_axi_rresp[0]`` and ``phy_tx_data[116]``
(``phy_tx_data[76]`` at SS and TT), where the credited arcs cross, as on the
base part's models.

Weaker drivers
~~~~~~~~~~~~~~

With a ``BUFx2_ASAP7_75t_R`` on every input and 15 fF on every output
(``make views-timing-weak``), 964 of the 2,900 checks at SS came out
optimistic, by up to 1.7 ps on the fabric ports and 1.1 ps on the pixel
inputs, and the forwarded clocks' late arrival by 2.1 ps. TT and FF stayed
within 1 ps.

Nearly all of it comes from the drivers of ``test_mode`` and ``scan_en``,
which the timer carries into the clocks although both are held. On the
derivative ``test_mode`` has 30 fF of wire, and a ``BUFx2`` gives it a
273-ps edge at the pin instead of 145 ps. Through the clock muxes' select
inputs this slows the edge at the mux outputs (``lclk`` 33.3 to 37.9 ps at
SS), so every clock arrives later in the block. The models carry this lag as
it is with the constraints' ``BUFx4``. With a ``BUFx4`` on those two ports and
``BUFx2`` drivers elsewhere, 14 fabric input setup checks stay optimistic, by
up to 1.3 ps. On ``fab_in_data[338]`` 0.8 ps of that is the block's 5% late
derate on the driver. The comparison counts it in the block run only, while
a real top derates its own driver the same way whether it reads the model or
the netlist. The other 0.5 ps is the driver's delay into the pin's wire,
which the model lumps into its pin capacitance.

A top should drive ``test_mode`` and ``scan_en`` with at least a ``BUFx4``.
A top with weaker drivers should keep 2 ps of margin on the fabric and pixel
ports and on the forwarded clocks at SS, or time the block flat.

Open for the derivative
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Figure
     - State
   * - Models with weaker drivers
     - up to 1.7 ps optimistic and 2.1 ps on the forwarded clocks with
       ``BUFx2`` drivers, 1.3 ps with a ``BUFx4`` on the test controls
     - drive the test controls with a ``BUFx4``, or keep 2 ps of margin
   * - Models pessimistic at the AXI and PHY outputs
     - up to 8.7 ps at ``s_axi_rresp[0]`` at FF
     - flat timing recovers it
   * - Views not tried in a top
     - no top was placed, routed or timed with the derivative's abstract
       and models
     - open

Speed grades of the derivative
------------------------------

The derivative comes in two speed grades of one outline. Release 2.0 is the
1.25 GHz grade (lclk 800 ps) and release 2.1 the 1.5 GHz grade (lclk
666.7 ps). In both, hclk, ``phy_hclk`` and ``s_axi_hclk`` are lclk divided
by two, and pxclk, fclk, sclk and the port budgets in picoseconds are the
same. The ports, the pin shapes, their order along each edge and the die
outline of release 2.1 are release 2.0's, which sign-off's frozen check
holds against release 2.0's routed layout rebuilt from its commit. The
SoC's floorplan can therefore take either GDS in the same place.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - 1.25 GHz grade
     - 1.5 GHz grade
   * - Release and commit
     - 2.0, 1d11b8f
     - 2.1, 48ab889; the main line's layout since
   * - Signed off
     - yes
     - no: release 2.1 misses one own check, and the main line's layout
       has had no whole sign-off run since its IR mend (below)
   * - lclk, hclk (ns)
     - 0.800, 1.600
     - 0.6667, 1.3334
   * - Sign-off configuration
     - ``signoff/longridge_dptx_uhd.toml``
     - ``signoff/longridge_dptx_uhd_1500.toml``
   * - Build on the main line
     - ``make LEVEL=longridge_dptx_uhd`` builds the main line's RTL and
       flow at 800 ps, which is not release 2.0's layout; release 2.0 builds
       from its commit (README, Earlier releases)
     - ``make LEVEL=longridge_dptx_uhd_1500``, which lays out the main
       line's RTL with the tracker and register mends and the divider's
       run input from lclk flops (run signoff-18);
       release 2.1 builds from its commit

Release 2.1 has SIGNOFF PASS with the release bars, but it is not signed
off. One of the project's own checks fails on it: the high phase of
``s_axi_hclk`` is 5.1 ps longer than its low phase at SS and 5.2 ps at FF,
against the 5 ps that the specification allows (release run release-2.1 on
commit 48ab889, as in run signoff-11). The main line's layout of commit
a4f91e2 meets the stretch (``s_axi_hclk`` +1.0 ps at SS and +2.7 ps at FF)
and passes every own check, the timed simulation among them, but
sign-off's static IR check fails on it: VSS drops 3.37% against 3% at the
end of a rail between store SRAMs 2 and 3 (run signoff-18). The ECO stage
of commit 086fb65 moves the cells off that rail end, and no whole sign-off
run was made of that layout. It is not signed off either, and no GDS of
the 1.5 GHz grade is ready for the SoC.

Each GDS is meant for its own grade only. Release 2.0's layout fails the
timed bench at 666.7 ps (``make test-gls-release20``), so it must not be run
at 1.5 GHz. Release 2.1's layout was closed at 666.7 ps and meets more than
800 ps needs in setup, but it was not signed off with the 1.25 GHz
configuration, so the SoC takes release 2.0 for that grade.

The views of each grade carry its periods: the Liberty models are written
from constraints at the grade's period, and ``longridge_dptx_uhd_model.sdc``
has the grade's lclk period written in, where the source of the block reads
it from the environment. Its setup uncertainties are 3% of each period
(20 ps on lclk and 40 ps on hclk at 1.5 GHz).

At 1.5 GHz each forwarded clock's rise must reach its pin within 310.4 ps
of lclk's edge at its port at SS, and its high phase must be within 5 ps of
the waveform's at SS and FF (specification, Forwarded clocks). Release 2.1
meets the rise bound on both clocks (``phy_hclk`` 301.2 ps, ``s_axi_hclk``
287.3 ps) and the stretch bound on ``phy_hclk`` (+3.8 ps at SS, +4.2 ps at
FF), but ``s_axi_hclk`` is 0.2 ps over it at both corners (run signoff-11).
The main line's layout meets both (``phy_hclk`` 284.3 ps, +0.0 / +3.7 ps;
``s_axi_hclk`` 299.1 ps, +1.0 / +2.7 ps; run signoff-18). The timed bench
allows 1% of lclk's period. The clock tree report of the own checks gives both figures, and a
top that balances its own PHY or AXI clocking against these pins can take
them from there.

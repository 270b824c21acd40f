Hand-off views
==============

The hand-off views are built by the view rules of ``flow/views.mk`` from the
ECO database of a layout. ``scripts/model_timing.tcl`` times the ports twice
at each corner in OpenROAD, once on the routed block with its netlist and
SPEF and once with the Liberty model as the one cell of a top, both under
``scripts/model_ports.sdc``. That SDC counts every external delay from the
clock at the block's pin, where sign-off counts the pixel, fabric and PHY
status budgets from the mean clock arrival at the port registers. Its slacks
are therefore about one insertion delay away from sign-off's on those
interfaces, and some go negative in both runs. Only the difference between
the two runs measures the model.

Views of run signoff-1 (commit 14691c4)
---------------------------------------

The first views came from a copy of the routed database of run signoff-1 in
``build/h_views``::

   make -f Makefile -f flow/views.mk PNR_DIR=build/h_views/pnr VIEWS_COMMIT=14691c4 \
     -o build/h_views/pnr/eco.odb -o build/h_views/pnr/final.gds views views-timing check-lef test-check-lef

The ``-o`` options kept make from rebuilding the copied layout. Every view
was written, and the abstract's check passed with 0 misses and failed on the
moved pin of ``make test-check-lef``. That layout had straps on M8 and failed
the IR drop limit, so these views are superseded. The two runs at SS, from
``model_timing_SS.rpt``::

   interface                 model    block     diff      model    block     diff
   pixel in                  258.2    258.3     -0.1      115.9    120.1     -4.2
   pixel out                 404.7    380.2     24.5      393.1    373.0     20.1
   AXI in                    105.4    124.8    -19.4      141.7    187.8    -46.1
   PHY status in             581.7    587.7     -6.0      175.9    205.8    -29.9
   fabric out               -101.2   -127.5     26.3      371.5    352.4     19.1

The model is pessimistic at the AXI and PHY ports because the forwarded clock
and the hclk registers share the divider, the hclk mux and the first tree
buffers. The routed block credits that common path in clock reconvergence
(41.1 ps on the worst AXI hold path at SS), and the model cannot, since the
path lies inside the cell.

It is optimistic on the pixel and fabric outputs, whose arcs come out
shorter than the paths in the block. ``px_ready``'s worst path starts at the
pixel reset synchronizer and reaches the pin at 486.5 ps in the block and at
462.0 ps through the model. The worst fabric output, ``fab_out_data[70]``,
leaves the same stage C register in both runs and arrives 26 ps later in the
block. We have not traced where the model writer loses the difference, so the
integration notes ask for a margin on these outputs.

The layout carried 6,095 hold buffers, 494.39 um2 and 5.47% of its
9,039.8 um2 of standard cells, two thirds of them in the ``fclk`` domain.

Views of the released layout (run signoff-2, commit 5bb2c05)
------------------------------------------------------------

Run signoff-2 (``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 5bb2c05) built the views of the released layout as one of its
stages, into ``build/pnr/views``. ``make views-timing check-lef
test-check-lef`` then ran on these views in the same clone, to time the
models against the routed block and check the abstract. No view was missing.

Models against the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst slack at the ports, model minus routed block, in ps (a negative
figure means that the model is pessimistic):

.. list-table::
   :header-rows: 1

   * - Interface
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - pixel in
     - -0.1
     - -13.3
     - 0.0
     - -11.2
     - +0.1
     - -7.7
   * - pixel out
     - +24.5
     - +19.9
     - +16.5
     - +13.9
     - +12.0
     - +10.4
   * - AXI in
     - -13.1
     - -36.6
     - -3.5
     - -27.3
     - +1.1
     - -22.3
   * - AXI out
     - -5.6
     - -14.4
     - -5.6
     - -11.0
     - -5.6
     - -9.4
   * - PHY data out
     - -9.0
     - -15.3
     - -7.9
     - -11.6
     - -7.2
     - -9.7
   * - PHY status in
     - -7.0
     - -36.9
     - +1.1
     - -27.5
     - +5.6
     - -22.3
   * - fabric in
     - 0.0
     - +1.8
     - +0.1
     - +1.1
     - +0.2
     - +0.9
   * - fabric out
     - +26.5
     - +19.2
     - +18.4
     - +14.3
     - +14.5
     - +11.1

The forwarded clocks' arcs match the routed block within 0.5 ps early and
1.3 ps late at SS (``phy_hclk`` 310.9 and 357.7 ps in the model, 310.4 and
358.9 ps in the block), and within 0.7 ps at TT and FF.

The two runs at SS, from ``model_timing_SS.rpt``::

   interface                 model    block     diff      model    block     diff
   pixel in                  639.8    639.9     -0.1      -94.5    -81.2    -13.3
   pixel out                 397.3    372.8     24.5      388.7    368.8     19.9
   AXI in                    195.0    208.1    -13.1       83.6    120.2    -36.6
   PHY status in             559.4    566.4     -7.0      118.2    155.1    -36.9
   fabric in                 401.9    401.9      0.0     -157.9   -159.7      1.8
   fabric out               -111.7   -138.2     26.5      372.3    353.1     19.2
   phy_hclk from lclk        310.9    310.4      0.5      357.7    358.9     -1.2

The model errs in the same directions and by similar amounts as on the
layout of run signoff-1, so we take the causes found there to hold. The
outputs are optimistic by up to 26.5 ps of setup and 19.9 ps of hold, the
AXI and PHY status inputs pessimistic by up to 36.9 ps of hold.

Two figures moved. The pixel inputs' hold against the pin fell from +120.1
to -81.2 ps in the block, and the fabric inputs' from -74.0 to -159.7 ps.
Balancing ``sclk`` took most hold buffers off (``pxclk`` domain 1,151 to
235, ``fclk`` 4,041 to 548, run record *Hold buffers*), and most of them had
stood on these input paths for the sake of ``shift``. Sign-off counts these
budgets from the mean register arrival and passes hold, but against the pin
the paths are now shorter than the insertion delay. The model's hold error
on the pixel inputs grew from 4.2 to 13.3 ps pessimistic. We have not traced
the paths of this layout.

Abstract and pin order
~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_lef.py`` holds the abstract and ``doc/pin_order.rst``
against the final DEF::

   pass abstract build/pnr/views/longridge_dptx.lef: 1497 signal pins, 70 M9 supply straps,
   size 190.674 by 147.69 um, 0 misses

The pin positions are those of run signoff-1, and the 70 supply pins are now
every strap of the block, on M9 alone. On an abstract with
``fab_out_data[7]`` moved 0.128 um along the east edge
(``make test-check-lef``) the check fails, as it should::

   MISS pin fab_out_data[7]: shape position differs, LEF [('M6', 190604, 38912, 190674, 38944)]
   against DEF [('M6', 190604, 38784, 190674, 38816)] (nm)
   MISS table: east edge row 8 is (38.8, 'fab_out_data[7]', 'output', 'M6'), the LEF gives
   (38.928, 'fab_out_data[7]', 'output', 'M6')
   MISS abstract build/pnr/views/cases/moved_pin.lef: 1497 signal pins, 70 M9 supply straps,
   size 190.674 by 147.69 um, 2 misses

OpenROAD read the abstract as the block's master in the model runs above.

Hold buffers by domain
~~~~~~~~~~~~~~~~~~~~~~

From ``scripts/hold_buffers.tcl`` on the same layout, at SS:

.. list-table::
   :header-rows: 1

   * - Domain
     - Buffers
     - Area (um2)
     - Share of standard-cell area
   * - lclk
     - 500
     - 30.18
     - 0.35%
   * - hclk
     - 106
     - 7.64
     - 0.09%
   * - pxclk
     - 235
     - 15.48
     - 0.18%
   * - fclk
     - 548
     - 47.84
     - 0.56%
   * - total
     - 1,389
     - 101.14
     - 1.17%, limit 8%

The standard-cell area is 8,611.9 um2. A buffer counts in the domain of the
registers and SRAM pins that it feeds, or of the register that launches an
output port, and 6 buffers that feed more than one domain count in the
domain of most of their endpoints.

Not run
~~~~~~~

The views were not read by a top-level flow: no top was placed, routed or
signed off with them. The models cover ``func`` only, and the shift mode is
timed only through the netlist and SPEF. The worst paths behind the model's
errors were traced on the layout of run signoff-1 only.

Models without optimism (release 1.0 layout)
--------------------------------------------

The models of the release 1.0 layout (commit 1dbe2ee) were built again
from a copy of its routed database with the view flow of this record, and
timed by ``make views-timing``, which now compares the slack of every port
rather than the worst of each interface.

Causes
~~~~~~

The model writer leaves the derates out of every clock-to-output arc, in the
clock part and in the data part alike. Timed flat at SS under the port
budgets, ``px_ready``'s worst setup path arrives at 493.9 ps with the
derates and at 470.4 ps without them, and the model gives 469.4 ps. Its
earliest path arrives at 378.8 ps with the derates and at 398.7 ps without,
and the model gives 398.7 ps. The setup and hold checks at the inputs carry
the derates, which is why only the outputs were optimistic.

Four smaller causes came to light once the outputs were right. Each one
moves the model away from the block as sign-off's timer sees it:

* The router's timer lets the two inputs of a gate that share one net
  switch together. On ``u_ingest/_1222_`` (``AO32x1``, A2 and A3 both on
  ``net6365``) that makes the early delay 56.5 ps against 77.4 ps with the
  inputs one by one, as sign-off's timer has it. The pixel inputs' hold was
  up to 19.6 ps pessimistic for this.
* Sign-off's timer carries the slew of the held ``test_mode`` net through
  the clock muxes (41 ps at the ``pxclk`` mux's A2 pin), so that the mux
  output leaves with 31.4 ps instead of 26.2 ps and each clock arrives up to
  1.4 ps later. The router's timer gives held nets no slew.
* The shared clock path of a forwarded clock and its hclk registers is
  credited in the block (36.4 ps on the AXI ports at SS) and lies inside
  the model. This was the 37 ps of hold pessimism at the AXI and PHY status
  inputs, and the setup side was hidden by the model SDC, which gave the
  hclk registers behind the inputs ``lclk``'s 24 ps of setup uncertainty
  instead of hclk's 48 ps.
* The driver of the port budgets takes an input pin's wire to its first
  cell without delay: ``fab_in_data[268]`` reaches ``input5883/A`` with
  29.6 ps, while the model's check counts 1.6 ps of wire and a 34.3-ps edge.
  The fabric inputs' hold was up to 2.2 ps optimistic for this.

Fix
~~~

The view flow keeps the model writer's input checks and replaces every
output arc by the block's own arrivals with the derates, on a table of
seven clock transitions and seven loads. The session times gates with
shared inputs one by one, as sign-off does. It adds the measured lag of the
held slews to the late arcs and the hold checks, and the wire allowance of
each input pin to its hold checks. It takes the shared clock credit of each
AXI and PHY port under the model's port budgets and puts it into that
port's arcs. The model SDC gives the forwarded clocks hclk's setup
uncertainty towards ``lclk``. ``make test-views-timing`` shows that the check
fails on a model whose late ``px_ready`` arcs are 5 ps fast, on a block
report with a line that it can't read and on a missing corner::

   OPTIMISTIC px_ready setup: model 377.68, block 372.78, by 4.90 ps
   FAIL SS: 1 of 2900 checks fail
   flat_timing_garbled.rpt line 1497 unparsed: 'port px_ready 372.78'
   model timing: no passing report of SS

Before and after
~~~~~~~~~~~~~~~~

Model minus block of the slack at each port (ps), the most optimistic and
the most pessimistic figure of all outputs or all inputs. "Before" are the
release 1.0 models timed by the new check, with the hclk uncertainty of the
new model SDC, so the AXI and PHY status inputs show their whole credit.

.. list-table::
   :header-rows: 1

   * - Corner
     - Models
     - Outputs, setup
     - Outputs, hold
     - Inputs, setup
     - Inputs, hold
   * - SS
     - before
     - -13.5 to +26.5
     - -15.3 to +24.6
     - -51.0 to +0.5
     - -59.2 to +2.2
   * - SS
     - after
     - -7.4 to +0.2
     - -8.6 to +0.7
     - -2.7 to +0.5
     - -1.8 to +0.3
   * - TT
     - before
     - -10.7 to +18.5
     - -11.6 to +17.9
     - -36.2 to +0.3
     - -42.9 to +1.7
   * - TT
     - after
     - -8.0 to +0.1
     - -8.6 to +0.5
     - -1.7 to +0.4
     - -2.0 to 0.0
   * - FF
     - before
     - -9.0 to +14.5
     - -9.8 to +13.8
     - -28.7 to +0.3
     - -34.6 to +1.3
   * - FF
     - after
     - -8.4 to +0.1
     - -8.6 to +0.4
     - -1.1 to +0.3
     - -2.2 to 0.0

The new models at SS, from ``model_timing_SS.rpt``::

   interface      check  largest port               smallest port
   pixel in       setup     0.47 px_data[114]           0.20 px_data[12]
   pixel in       hold      0.10 px_data[75]           -0.09 px_data[114]
   pixel out      setup    -0.10 px_ready              -0.10 px_ready
   pixel out      hold      0.50 px_ready               0.50 px_ready
   AXI in         setup    -1.53 s_axi_awvalid         -2.74 s_axi_araddr[4]
   AXI in         hold     -1.52 s_axi_wvalid          -1.61 s_axi_wstrb[2]
   AXI out        setup    -1.55 s_axi_wready          -1.68 irq
   AXI out        hold     -1.49 s_axi_rvalid          -3.14 s_axi_rdata[19]
   PHY data out   setup    -1.61 phy_tx_data[16]       -7.44 phy_tx_data[116]
   PHY data out   hold     -1.52 phy_tx_data[87]       -8.64 phy_tx_data[116]
   PHY status in  setup    -1.53 phy_lane_ready[2]     -1.66 phy_pll_locked
   PHY status in  hold     -1.59 phy_lane_ready[2]     -1.78 phy_lane_ready[3]
   fabric in      setup     0.49 fab_in_data[180]      -0.33 fab_in_data[268]
   fabric in      hold      0.26 fab_in_data[487]      -1.57 fab_in_data[263]
   fabric out     setup     0.22 fab_out_data[245]     -0.18 fab_out_data[4]
   fabric out     hold      0.67 fab_out_data[432]      0.22 fab_out_data[255]
   phy_hclk       early   310.73   310.36   late   358.92   358.93
   s_axi_hclk     early   295.77   295.40   late   342.02   342.03
   pass SS: 2900 checks of 1490 ports, none optimistic by more than 1.0 ps

TT and FF pass in the same way. The largest pessimism is on
``phy_tx_data[116]``, whose early and late arrival lie closer than twice
the credit, so the credited arcs cross and the timer takes the worse one
for each check.

Not checked
~~~~~~~~~~~

The check holds the budgets' drivers (``BUFx4_ASAP7_75t_R``) and loads
(10 fF). With ``BUFx2_ASAP7_75t_R`` drivers and 15 fF loads at SS, 429 checks
came out optimistic by up to 1.2 ps on the fabric ports, and the forwarded
clocks' late arrival by 1.5 ps. We have not traced that difference. The
scan ports and resets have no budget in the model SDC and are not compared.
The models were not read by a top-level flow.

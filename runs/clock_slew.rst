Clock slew
==========

Both modes' constraints now hold every clock path to 80 ps with
``set_max_transition -clock_path``, a limit derived in the plan (*longridge-dptx
specification*, Timing budgets, Clock transition). The timer takes it on every
pin of the clock network, the tree builder aims at it, and
``scripts/clock_slew.tcl`` measures it in both modes at SS, TT and FF as part
of the project's own checks (``make check-clock-slew``).

The check
---------

The script catches each ``set_max_transition`` as the constraints are read,
so the limit is the timer's own, clock by clock, and a clock that reaches a
tree pin without a limit stops it. It then takes every pin that the timer
counts in a clock network (tree buffers, clock gates, muxes, register and SRAM
clock pins, the forwarded clock ports) and adds the divider's path from the
flop to ``u_buf``, which carries hclk's source but no clock in the timer. A pin
over its limit gives a ``MISS`` line and exit 1.

The SPEF needed care. The flat names keep the ``/`` of the RTL hierarchy,
and the timer's SPEF reader takes it for a path divider, so that it finds no
cell inside a module. Read as the other checks read it, the extraction left
46,856 drivers without parasitics, and the clock nets, whose drivers are
top-level tree buffers, lost every register clock pin from their networks.
The check now reads a copy whose divider is ``|``, with the timer's
separator set to match, which leaves 1,162 drivers unannotated, all of them
unconnected outputs. It fails if any clock pin is left without parasitics.
The shared loader of the own checks (``scripts/layout_views.tcl``) took the
same fix afterwards, so ``scripts/clock_tree.tcl`` now measures on annotated
nets too, and the loader fails where a driver with loads has none.

It failed on its bad case, the functional constraints with a 5-ps limit
appended (``tests/cases/clock_slew_limit.sdc``):

::

   14240 clock pins, worst 65.2 ps at clkbuf_3_1__f__0194_/A
   MISS clkbuf_3_1__f__0194_/A 65.2 ps, limit 5.0 ps
   MISS func_slew at SS: 14240 pins over the limit

and on a real layout, the base layout of ``runs/hold_buffers.rst`` in
``shift`` at SS, where sclk reached the clock muxes through a ``BUFx2`` and
two ``INVx1`` on long wires:

::

   sclk       worst 144.1 ps at u_clkrst/u_pxclk_mux/u_mux/B1, limit 80.0 ps
   MISS u_clkrst/u_pxclk_mux/u_mux/B1 144.1 ps, limit 80.0 ps
   MISS u_clkrst/u_lclk_mux/load_slew8877/Y 139.0 ps, limit 80.0 ps
   MISS shift_80 at SS: 8 pins over the limit

The functional trees of that layout already met the limit (65.2 ps at worst,
at a trunk buffer's input).

The tree
--------

The sclk branches of ``runs/hold_buffers.rst`` mend the shift misses: each
mux has a buffer of its own beside it, and the long wires from the ``sclk``
pin are buffered as clock nets. The functional trees needed no change, and
the tree builder takes its aim from the constraints' limit.

Worst clock pin of the layout in ``build/h_cts/pnr`` (ECO stage, extracted):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Clock pins
   * - ``func``
     - 69.5
     - 66.0
     - 65.1
     - 13,826
   * - ``shift``
     - 69.5
     - 66.0
     - 65.1
     - 13,847

Every corner's worst is the input of the hclk trunk buffer
``clkbuf_2_0_0__0194_``, at the end of a long wire, so it hardly changes with
the corner. The other clocks' worst pins are trunk inputs too (lclk 68.2 ps,
pxclk 50.4 ps at SS), and fclk's is a fabric register's clock pin at 47.7 ps.
The tree builder now aims its leaves at 62 ps, from the constraints' limit,
where it aimed at 37 ps of its own before. Against the base layout it used
306 tree buffers instead of 513, and lclk's insertion at SS moved from 278 to
293 ps (least and most) to 296 to 308 ps, within the 350 ps target.

Vias in the extraction
----------------------

Sign-off's extraction counts the resistance of every via cut, which the
kit's technology LEF leaves out: before it extracts, it gives each cut layer
the resistance that the platform's wire estimates name (``set_layer_rc
-via``: 17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on
V8). The own checks' loader ran the same open extractor without them, so
that every via counted 0 ohm, and the compact layout's slowest clock pins
read 72.9 ps at SS here where sign-off's extraction gives 81.3 ps. Sign-off's
``electrical`` check holds these pins to Liberty's 320 ps and does not report
the constraints' clock-path limit: its ``--only electrical`` run on that
layout (run probe-42-so) passed, worst slew 295.7 ps on a data pin.
``scripts/cuts.tcl`` now gives the cut layers those resistances before each
extraction of the own checks.

Run probe-42, ``make check-clock-slew`` with the vias counted, on the
compact layout of run signoff-19 (DEF sha256 c9ae06d4...):

::

   hclk       worst  81.3 ps at clkbuf_3_2__f__0194_/A, limit 80.0 ps
   MISS clkbuf_3_2__f__0194_/A 81.3 ps, limit 80.0 ps
   MISS clkbuf_3_1__f__0194_/A 80.8 ps, limit 80.0 ps
   MISS func at SS: 2 pins over the limit

and the same two pins in ``shift`` at SS; TT (75.7 ps) and FF (74.6 ps)
pass. Both pins are loads of ``clknet_2_0__f__0194_``, a trunk net of the
hclk tree whose ``BUFx16f`` driver at (67.4, 72.6) um feeds two buffers
126 um away beside two near ones (55.1 and 53.4 ps). On the derivative's
layout of run ir-39 (DEF sha256 df1d77c9...) no clock pin read over
70.1 ps in the same way.

The router's own extraction takes the cut resistances from the platform's
estimates by itself and reads the same pin at 74.0 ps: its network for that
net has 5% less capacitance than the open extractor's, and none of its older
engines read more than 74.0. No repair of the ECO stage touches a clock net,
so the stage now has a step of its own: a clock net with a load over 70 ps
(``clock_slew_aim``, 10 ps under the limit for that difference) gets the
first stronger driver of ``clock_slew_drivers`` that brings its loads within
the aim on the present wires. The first tries are in the run table: with an
aim of 77 ps nothing changed (run layout-42-a), and with the cut
resistances set in the router's sessions too its reading stayed 74.0 ps
(runs layout-42-a and layout-42-c).

The same reading moved the forwarded clocks. On the layout where the step
had swapped the trunk driver (run layout-42-b), the own clock-tree check
read ``s_axi_hclk``'s high phase at -1.7 / +5.1 ps (SS / FF), over its 5-ps
limit, where the router's extraction, which had chosen the pair of cells,
read -4.0 / +4.1; signoff-19's layout read +5.0 at FF. The ECO stage's
choice of the forwarded clocks' cells now runs in open-timer sessions on
the layout's DEF with the open extractor, the vias counted, as the own
check reads them, and after the clock-net step, whose swaps move the
forwarded clocks' timing.

The first try of that (run layout-42-d), with the clock-net step before the
choice so that the choice would see the new driver, came out worse: the
driver moved in legalization and its net was routed to 87.3 ps, and
``s_axi_hclk`` read -2.1 / +5.4 ps. With the step after the repairs again
(commit 80c9772, run layout-42-e, DEF sha256 33a018c0...), the choice gives
``s_axi_hclk`` ``INVx6_ASAP7_75t_SL`` and ``INVx2_ASAP7_75t_L`` behind the
divider inverter ``INVx13_ASAP7_75t_SL``, -3.8 / +4.9 ps before routing,
and the own clock-tree check reads -2.4 / +5.0 ps on the routed layout,
``phy_hclk`` +2.7 / +3.4 ps. The derivative's forwarded clocks keep their
cells, and its DEF stays df1d77c9... in every one of these runs.

The ``s_axi_hclk`` branch hangs on a load of the same trunk net: on the
layout of run layout-42-d its stretch was already +6.2 ps at FF at the
first cell's input, and the pair of cells takes back what it can. Of 1,840 pairs with the level's five divider inverters,
and 264 more with regular-Vt cells (run fe-42-r), none read under +4.9 ps
at FF within the rise bound and the 70-ps slew aim, so the stretch at FF
keeps no margin.

Worst clock pin of the compact layout of run layout-42-e, with the vias
counted (``make check-clock-slew``):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``func``
     - 71.5
     - 68.3
     - 68.4
   * - ``shift``
     - 71.5
     - 68.3
     - 68.4

Run signoff-22's own-check part read the same on the same layout.
What is open
------------

- The slowest pins are trunk inputs whose edge the wire sets: 69.5 ps at
  SS and 66.0 ps at TT, so the 80-ps limit leaves them 10 ps, and a longer
  trunk wire would reach it at every corner at once. Sign-off's own bar of
  60 ps at TT is on register clock pins, where its ``clocks`` check read
  43.8 ps at worst (``u_framer/row[272]``) and passed, with ``electrical``
  and ``slack``.
- The skew and insertion figures of runs before the loader's fix were read
  on nets without parasitics inside the modules; run signoff-2 is the first
  whose own figures are read on annotated nets.
- The bad case was first run by hand on the base layout; ``make
  test-own-checks`` then ran whole on the layout of signoff-2 and each check
  failed on its bad case. Each mode and corner
  takes about a minute and a half, most of it reading the SPEF.

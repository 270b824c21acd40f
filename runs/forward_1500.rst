Clock tree and forwarded clocks at 1.5 GHz
==========================================

From placement run place-1500-c the flow ran to GDS sixteen times while the
tree stage and the forwarded clocks were designed (``make gds THREADS=8``,
4 to 7 minutes each). The figures of the forwarded clocks come from the
clock tree report of the own checks (``scripts/clock_tree.tcl``, func mode,
one corner a session, extracted parasitics) unless the table says
"estimate", which is the tree stage's own figure on placement parasitics.
The bounds are a rise within 310.4 ps of lclk's edge at SS and a stretch of
the high phase within 5 ps at SS and FF (specification, Forwarded clocks).

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - Run
     - Change
     - ``phy_hclk`` rise, stretch SS / FF (ps)
     - ``s_axi_hclk`` rise, stretch SS / FF (ps)
   * - tree-1
     - release 2.0's tree stage at 666.7 ps
     - (the choice compared against 800 ps and read 672 ps "off")
     -
   * - tree-3
     - choice reads the waveform; tap on the leaf's net or up to two
       levels above; buffer pairs
     - 218.8, +2.6 / +3.8
     - 295.7, +6.7 / +5.3
   * - tree-8
     - inverter pairs as well; SS stretch centred at -1.5 ps
     - 308.0, -1.1 / +4.2
     - 301.7, +2.4 / +5.4
   * - tree-9
     - no reserve under the bound for the routes
     - 322.1 (over the bound), +0.7 / +5.6
     - 256.5, +2.7 / +5.0
   * - tree-12
     - stretch at FF read by walking the arcs from the divider, at both
       corners
     - +4.1 at FF
     - +5.5 at FF
   * - tree-14
     - tree buffers sized to 65 ps, forwarded slews to 70 ps
     - 303.0, +1.5 / +4.4
     - 289.9, +2.0 / +5.9
   * - tree-16 (97ac9b4)
     - the ECO stage times every pair on the extracted layout at SS and FF,
       each in a session of its own, and keeps the least stretch
     - estimate in the ECO: 306.9, +4.8 / +5.3
     - estimate in the ECO: 291.3, +6.0 / +6.0

Three causes were found on the way, each fixed at its cause:

- Release 2.0's choice of the forwarded buffer compared the high phase
  against 800 ps. It now reads the clock's waveform, and the tree stage
  converts the timer's internal unit (seconds) to ps, which its first
  version of the fix had missed.
- A tree buffer (``BUFx4``) drove nine leaf buffers over 70 um, and the
  routed layout had 8 leaf inputs at up to 83.8 ps against the 80-ps limit
  at SS. The tree stage now sizes up every tree buffer whose loads see more
  than 65 ps on the placement estimate.
- Hold cells that the last round of repair added for the store's SRAM pins
  did not join the store's fence, so the legalizer put them 50 um outside
  it, west of the SRAMs, where they drove their pins at up to 367 ps of
  slew (320 allowed). That round's hold cells now join the fence (this is
  also the cause of release 2.0's 319.7-ps SRAM input). A first version
  joined every cell of the last round, which took scan_en's repair buffers,
  named after a store hierarchy they only pass, into the fence and left 64
  pins at up to 500 ps: only hold cells join now.

What limits the stretch. Every buffer of the hclk tree adds 0.5 to 2 ps of
stretch, and the divider and the tree above the forwarded clock's tap bring
2 to 4 ps more at FF than at SS. A buffer pair at the pin adds about the
same at both corners, an inverter pair adds either sign but 2 to 5 ps more
at FF. On tree-16's layout no pair of the 184 tried at the chosen taps
reaches 5 ps at both corners by the ECO's timing. A study of the divider's
cells on tree-14's layout (flop, inverter and buffer in 180 combinations)
found that an LVT divider flop lowers the stretch by 4 to 5 ps at SS and
1.5 ps at FF, to +4.8 ps at worst, but delays every forwarded rise by about
25 ps, past the 310.4-ps bound (336 ps for ``phy_hclk``). That study ran
from scratch scripts that were never committed and are now lost, so its
figures can't be rebuilt from the repository. The target is therefore
missed by under 1 ps at FF. The timed run ``regs`` at FF on tree-14's layout
(s_axi_hclk +5.9 ps at FF by the report) passed, the bench's own limit
being 1% of lclk's period.

On the release layout (run signoff-11 and release run release-2.1, commit
48ab889) the clock tree report reads ``s_axi_hclk`` at +5.1 ps at SS and
+5.2 ps at FF, and ``phy_hclk`` at +3.8 and +4.2 ps. That one miss fails
the own checks, so release 2.1 is not signed off although the sign-off
command gave SIGNOFF PASS with the release bars. The miss stands in the
pending list as the project's own row ``forwarded_stretch_uhd_1500``.

The tree stage's reading of the rise
------------------------------------

The layout of this round's mended RTL and SRAM derate (commit c2b9adc, with
the store gates one net up) missed wider: ``s_axi_hclk`` +6.3 ps at SS and
+7.3 ps at FF by the own checks' clock tree report, in a ``--record`` run
that the machine's shutdown cut off after its own checks (run
signoff-1500-cut). The tree stage's log gave the cause. Every
choice it tried read a rise of 525 to 593 ps against its aim of 305.4, so
it took the earliest tap, the root of the hclk tree, and the stretch never
counted. The routed layout's rise was 297 ps. A probe of the tree stage's
layout (``report_arrival`` in each scene) showed why: the port's arrival
property is the latest over every scene, and shift's, timed from sclk
through the clock muxes, comes later than func's (276.0 against 200.8 ps
for ``phy_hclk`` on the finished tree; more before sclk's branches are
balanced). The tree stage now reads the rise in func at the flow's corner
(commit bcb5e3c).

.. list-table::
   :header-rows: 1

   * - Run, commit, eight threads
     - Taps
     - ``phy_hclk``: rise, stretch SS / FF (ECO stage)
     - ``s_axi_hclk``: rise, stretch SS / FF (ECO stage)
   * - tree-17, 72f5944, store gates one net up
     - both on the hclk root net
     - 222.1, -1.4 / +1.7
     - 294.2, +6.4 / +7.3
   * - tree-18, bcb5e3c with the gates one net up
     - a leaf input net and a net two levels below the root
     - 284.5, +3.4 / +3.7
     - 294.7, +4.1 / +4.2
   * - tree-19, bcb5e3c
     - the same
     - 284.0, +3.4 / +3.8
     - 277.0, +4.1 / +4.2

With the gates one net up, their clock pins saw 102 ps of slew at SS on
the routed layout (80 allowed), and setup at SS was +13.6 ps against +15.8
with the gates on their leaf nets, so no level lifts them now. Sign-off's
and the own checks' figures of the last layout are in the release record.


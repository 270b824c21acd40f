ECO of release 1.1: ERR bit 4 on the released layout
====================================================

Release 1.1 adds ``ERR`` bit 4 (PHY lost) and its enable, so that the SoC's
firmware learns from ``irq`` that the PHY dropped its PLL lock or a lane while
the line ran (*longridge-dptx interface*, Registers). The RTL and bench of
release 1.0 stay frozen. ``eco/rtl.patch`` and ``eco/tb.patch`` are applied
to a copy, the copy is synthesized with the release's script, and the new
netlist is taken into the routed layout of release 1.0 (run eco-1, commit
5699934, on the layout of commit 1dbe2ee).

How the change was taken in
---------------------------

The router's netlist update pairs registers, macros and ports by name and
keeps every cell whose function still serves. A fresh synthesis has plain
flops, though, where the layout has scan flops, and a first try with it
would have replaced all 13,119 flops. ``flow/change_netlist.tcl`` therefore
gives the new netlist the release's form first: the same scan swap, the
flop masters that the release's repairs chose, and the chains in the
released order, with the seven new flops after the register unit's first
flop on its hclk chain (chain 12, 386 to 393 flops). With the unchanged RTL
the update then finds nothing to do:

::

   Of 54710 inputs of registers, blocks and output ports 0 get another signal.
   Of 349779 cells 0 go and 0 come; 0 pins of cells that stay change nets

and with the patched RTL it finds the change alone:

::

   Of 54738 inputs of registers, blocks and output ports 30 get another signal.
   15 gates of the new netlist come, 0 signals are mended by a few gates, 2 inputs of gates move.
   Registers, blocks and cells that pair by name: 7 come, 0 go, 0 change their kind
   58964 of 58968 cells keep their places, 55692 of 55736 nets their wires

``flow/change.tcl`` locks every released cell while the new ones are placed
in the fill, routes the 42 nets that lost their wires and the 44 that go on
from parts of theirs, runs the V1 corner search (no pair found) and fills
again. The stage takes 61 s. The netlist update also repairs the new nets,
which added six buffers (``load_slew*``) on the reset, the PHY status and
the read data nets that the new flops load.

Changes by unit
---------------

``scripts/layout_compare.py`` compares the two DEFs (``make eco-compare``,
``build/eco/compare/layout.rpt``). Cells that the router named itself count
in the unit of most of the cells on their nets, so the four ``eco*``
inverters and six buffers count in ``u_regs``.

============  ===========  =============  ===========  ==============
Unit          cells added  cells removed  cells moved  nets rerouted
============  ===========  =============  ===========  ==============
``u_regs``    32           4              0            39
fab_out       0            0              0            5
u_pacefifo0   0            0              0            5
u_framer      0            0              0            2
u_rsenc0      0            0              0            1
============  ===========  =============  ===========  ==============

No cell outside the register unit was added, removed, resized or moved, and
no released cell moved at all. Fill changed in the row gaps beside new
cells (225 fill cells added, 382 removed, 15 resized). Two of the new flops,
``phy_status_last[3]`` and ``[4]``, were placed next to the lane status
synchronizers near the south edge (y of about 27 um), about 90 um from the
rest of the register unit, because those synchronizers drive them. The 13
nets of other units that were rerouted are detours round the pins of a new
cell placed in the fill on their route: the comparison finds each changed
wire within 0.6 um of a new cell, and ``eco/layout_explained.txt`` names
each of them with that reason. Sign-off's frozen check agrees: 0 changes to
ports, pins, pin order, outline, placement and the clock tree outside
``u_regs``, with 32 cells added, 4 removed and 84 nets rerouted in all.

Before and after
----------------

Sign-off figures of release 1.0 come from run signoff-3 (``runs/release.rst``),
those of release 1.1 from the partial sign-off run eco-1 on the layout of
commit 5699934. Slacks in ps.

=========================  ============  ============
Figure                     Release 1.0   Release 1.1
=========================  ============  ============
Setup ``func`` SS          +59.6         +59.7
Setup ``func`` TT          +192.8        +192.8
Setup ``func`` FF          +248.5        +248.5
Hold ``func`` SS           +27.8         +27.8
Hold ``func`` TT           +16.7         +16.7
Hold ``func`` FF           +6.3          +6.3
Setup ``shift`` SS         +5,082.1      +5,081.2
Hold ``shift`` FF          +9.6          +9.6
Hold buffers               1,389, 1.17%  1,389, 1.17%
IR drop VDD / VSS          1.92 / 1.83%  1.92 / 1.83%
Cell area (um2)            8,611.9       8,616.5
Power at TT (mW)           98.46         98.47
=========================  ============  ============

The worst hold path at FF is still ``fab_in_data[249]`` into the fabric
pipeline, so the hold margin of release 1.0 is untouched. The new paths of
the register unit have at least 27.9 ps of hold at SS and the same at FF as
before the change (the netlist update needed no hold buffer), and no
uncertainty, derate or port budget was changed. Hold buffers by domain are
unchanged (lclk 0.35, hclk 0.09, pxclk 0.18, fclk 0.56% of the cell area),
since the six new buffers are slew repairs, not hold buffers. DRC of the
changed layout is in the release run (``runs/release.rst``).

What was not done
-----------------

The seven new flops are on a scan chain, but no scan test pattern covers the
new logic beyond the shift of the chains. The rerouted nets of other units
are explained, not avoided: a stage that kept them would have to bar the new
cells from the rows under those wires. The procedures of the change stage
repeat those of ``flow/eco.tcl``, which stays as released so that the
release 1.0 layout rebuilds unchanged.

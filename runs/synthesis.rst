First synthesis and the pacing FIFO depth
=========================================

This run took the complete RTL through synthesis for the first time and set
``PACE_DEPTH``, the one parameter that the plan leaves open for sizing. The
netlist is built at the slow corner (SS, 0.63 V, 100 C) against
``constraints/func.sdc``, with every unit kept as a module and registers kept
by name (``tools/synth.tcl``, ``make synth``). Cell counts come from
``scripts/unit_cells.tcl`` on the written netlist. They are estimates before
layout: scan flops, the clock tree, hold buffers and timing repair come later.

Depth
-----

The same RTL and script were built at three depths. The count grows by about
1,880 standard cells for each block added to every lane, not the 1,100 that the
plan assumed, because each 132-bit entry costs its flops, a hold multiplexer per
bit (the scan-capable flops have no enable pin) and a share of the read
multiplexer.

========== ============== ============ ============= ====================
PACE_DEPTH Standard cells Pacing FIFO  Register bits Estimated slack (ps)
========== ============== ============ ============= ====================
4          31,742         9,149        8,732         +3
8          39,019         16,236       10,912        +4
12         46,750         23,840       13,092        +16
========== ============== ============ ============= ====================

Depth 12, the deepest that the requirements accept, comes nearest the planned
50,000 cells and is the depth that the Makefile and the top's default carry.
Even there the block is 3,250 cells (6.5%) under the plan. We neither pad nor
cut to close that gap, so the design stays at 46,750 standard cells and ten
SRAMs, with 14,091 um2 of area of which 7,210 um2 are the SRAMs.

Cells by unit
-------------

Counts at depth 12. A unit's count includes the SRAMs inside it (four in the
segment buffer, four in the tracker, one in each staging instance).

====================== ================================== ========= ============
Unit                   Instances                          Cells     Plan
====================== ================================== ========= ============
Ingest                 ``u_ingest``                       903       3,000
Segment buffer         ``u_segbuf``                       463       1,000
Replay tracker         ``u_tracker``                      3,266     4,000
Framer                 ``u_framer``, ``u_linectl``        6,757     12,000
Scramblers             ``u_scrambler0`` to ``3``          4,528     4,000
Pacing FIFO            ``u_pacefifo0`` to ``3``           23,840    10,500
Encoder                ``u_rsenc0`` to ``3``              1,791     5,000
Gearbox and staging    ``u_gearbox``, ``u_stagectl``,     477       2,000
                       ``u_stage0``, ``u_stage1``
Registers              ``u_regs``                         1,393     6,000
Fabric pass-through    ``u_fabpipe`` (``u_fab_a`` to      3,277     2,000
                       ``c``)
Clocks and resets      ``u_clkrst``                       44        500
Top level              ties and glue                      21
Total                                                     46,760    50,000
====================== ================================== ========= ============

Most units came in well under their planning figures, and the pacing FIFO is
more than twice its figure at the larger depth, so it now holds half of the
block.

Threshold voltage
-----------------

The kit's LVT, RVT and SLVT libraries are all offered to synthesis, with the
default leakage price. The netlist uses 4.2% LVT, 95.1% RVT and 0.7% SLVT
cells, far inside the 25% SLVT limit. Offering RVT alone, LVT and RVT, or all
three with a lower leakage price moved the estimated slack by a few tens of ps
either way and the area by under 1%, which is within the scatter between builds,
and the SLVT share never passed 2.4%. Timing is set by logic depth on a few
paths, not by the threshold. The share has to be measured again after layout,
where repair may add SLVT cells.

Timing
------

The first build at depth 12, at the default search effort, missed lclk by
45 ps in the synthesis estimate of layout, on a path from the tracker's
``q_rd`` to its ``armed`` flag (the log lines are in ``tools/README.rst``).

The worst paths started at the tracker's queue read pointer ``q_rd``, which
selects among the queued descriptors and drives well over a hundred pins
through inverters with slews of 170 to 380 ps. At depths 4 and 8 the worst path
ran in the framer instead, from ``s2_offset`` to ``write_mask`` (-80 and
-76 ps). Synthesis now runs with a longer search, which also builds at the
default effort and keeps the better netlist, and the slowest lclk paths were
shortened in the RTL. The estimate now meets every clock:

=============================== ============== ========== ============
Build at depth 12               Standard cells Area (um2) lclk slack
=============================== ============== ========== ============
Default effort, first RTL       47,358         14,122     -45 ps
Longer search, current RTL      46,750         14,091     +16 ps
=============================== ============== ========== ============

Builds differ by some tens of ps after small edits anywhere, so 16 ps is no
margin for layout. The worst lclk paths still run from ``q_rd`` at depth 4 and
from the line control's ``lane_load`` into the pacing FIFO's serializer at
depth 8.

Checks on this netlist
----------------------

* ``make early`` (sign-off's constraint checks before layout, both modes and
  three corners): lock, sdc, constrained and exceptions pass, and each of the
  12 exceptions matches a path. On a netlist from before the pixel side was
  wired in, the same check failed because the four pxclk and lclk exceptions
  matched no path, as it should.
* ``make eqcheck``: the netlist is equivalent to the RTL, with the ten SRAMs
  compared at their pins, ``scan_en`` held low and ``scan_out`` taken off both
  designs (8 s). A copy of the netlist with one AND gate in ``u_regs`` changed
  to an OR gate was found not equivalent at ``s_axi_arready``.
* Synthesis proved each of its own steps from the RTL to the netlist.

Not checked yet: everything after synthesis, including the cell count after
scan insertion, timing with a real clock tree and wires, and hold.

Release 1.2: the gated netlist
------------------------------

Release 1.2 gates the SRAM clocks and the pacing FIFO entries (specification,
Clock gating). The same synthesis script at ``PACE_DEPTH`` 12 now gives
34,972 standard cells and ten SRAMs (``scripts/unit_cells.tcl`` on commit
aa3d179's netlist), against 46,986 in release 1.1. The registers stay at
13,141, plus 403 clock gates. Synthesis estimates the clock met with 0 ps to
spare (12 ps in release 1.1), and proved each of its own steps.

====================== ============= =============
Unit                   Release 1.1   Release 1.2
====================== ============= =============
Pacing FIFO (4 lanes)  23,840        11,324
Framer and line ctl    6,757         7,119
Tracker                3,266         3,408
Scramblers             4,528         4,710
Fabric pass-through    3,277         3,277
Other units            5,092         5,134
Total                  46,760        34,972
====================== ============= =============

The pacing FIFO loses a feedback multiplexer on each of its 6,336 entry
flops and the buffering of ``write_block`` that fed them. The other units
move by a few per cent, as any new build does. Depth 12 is the top of the
accepted range, so the count can't be raised by the one sizing parameter.
The planned size is now about 35,000 cells (specification, Pipeline), and
the design is neither padded nor cut.

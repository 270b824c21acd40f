Release 1.3: FULL_UPDATE in metal on the spares of release 1.2
===============================================================

Release 1.3 adds ``CTRL`` bit 2, ``FULL_UPDATE``, which holds send-all armed
for as long as the SoC's driver keeps it set (*longridge-dptx interface*,
Registers). Release 1.2's base layers are taken as fixed on wafers, so the
change is wired from the spare cells that release 1.2 carries: no cell is
added, removed, moved or resized, fill included. ``rtl/`` and ``flow/`` stay
those of release 1.2, and make rebuilds its routed database from them and
holds its DEF to the hash in ``eco/release12.sha256`` (``make
check-release12``) before the change starts. The change is the scripted stage
``eco/metal13.tcl`` (``make eco13``), which takes about 30 s, and the RTL it
builds is ``eco/rtl13.patch``.

The logic
---------

The new register is the spare scan flop of island c5_r3, on its lclk leaf as
release 1.2 left it. It has no reset, so the link reset enters through a
NAND2 and an inverter in front of it. The load term decodes the write's held
address and strobe with ``BVALID`` from nets that the register unit already
has (``aw_word`` bits 7 to 4 and 1 to 0, strobe bit 0 with ``aw_word`` bits 9,
8, 3 and 2, and ``b_valid``), and ANDs them with ``hclk_phase``, so the flop
takes a write only at an lclk edge that is a falling hclk edge. An AOI22
selects the written bit or the held one. A NOR2 takes ``link_up`` low to the
tracker while the bit is set. For the read, a NAND2 of the register unit's
own CTRL decode terms, a NOR2 with the flop and an AOI22 and inverter OR the
bit into the first term of read data bit 2's OR, whose path had the most
slack (274 ps at SS against 192 ps through the other terms).

===================================  ===========  ==========================================
Spare                                Island       Role (net it drives)
===================================  ===========  ==========================================
``spare_c4_r4_nand2_0``              c4_r4        address bits 7:4 and 1:0 (``eco13_ctrl_addr_n``)
``spare_c4_r4_nand2_1``              c4_r4        strobe, address bits 9:8, 3:2 and BVALID (``eco13_ctrl_held_n``)
``spare_c4_r4_nor2_0``               c4_r4        held CTRL write (``eco13_ctrl_held``)
``spare_c5_r3_nand2_0``              c5_r3        with ``hclk_phase`` (``eco13_full_load_n``)
``spare_c5_r3_inv_0``                c5_r3        load (``eco13_full_load``)
``spare_c5_r3_aoi22_0``              c5_r3        written or held bit (``eco13_full_held``)
``spare_c5_r3_nand2_1``              c5_r3        link reset term (``eco13_full_next_n``)
``spare_c5_r3_inv_1``                c5_r3        next state (``eco13_full_next``)
``spare_c5_r3_sdfh_0``               c5_r3        the register, QN (``eco13_full_n``)
``spare_c5_r3_inv_2``                c5_r3        ``full_update`` (``eco13_full``)
``spare_c5_r3_nor2_0``               c5_r3        ``link_up`` to the tracker (``eco13_link_up``)
``spare_c5_r4_nand2_0``              c5_r4        CTRL read decode (``eco13_read_ctrl_n``)
``spare_c5_r4_nor2_0``               c5_r4        bit on a CTRL read (``eco13_read_full``)
``spare_c5_r4_aoi22_0``              c5_r4        OR with the first term (``eco13_read_term_n``)
``spare_c5_r4_inv_0``                c5_r4        read term (``eco13_read_term``)
===================================  ===========  ==========================================

The flop joins lclk chain 8 between ``u_tracker/fwd_at_s3`` and
``u_tracker/s4_seg[5]``, both within a micron of it, with its scan enable on
the same ``scan_en`` buffer net as its neighbour. Chain 8 grows from 907 to
908 flops and 3,451 bits shift through 16 chains.

Spares were chosen for reach as well as distance (design review, row 28).
The flop of c5_r3 stands beside that of c5_r2, so every point keeps a spare
flop within 23.0 um, as before. Islands c4_r4 and c5_r4, which stand alone
in their corner, give at most one cell of a kind where a neighbour doesn't
cover them, and c5_r4 keeps a NAND2, a NOR2, an AOI22 and two inverters.
``make check-spares13`` lists the 15 used spares and holds the 465 left to
the 30-um reach: the worst kinds are NAND2 at 28.0 um (23.6 in release 1.2)
and the inverter at 27.2 um (23.1), both at (164.5, 100.5) where c5_r3's
gates stood. Taking c5_r4's last NAND2 as well leaves the north-east corner
49.7 um from one, which ``make test-check-spares13`` shows failing.

Nets and masks
--------------

Only the nets whose pins change are routed again: the 15 new ones and the 20
of release 1.2 that gain or lose a pin. Of the 20, ten are nets that the
change reads (``net714`` is ``hclk_phase`` and ``net725`` the link reset
near the register unit), ``u_regs/_1181_`` is read and gives up its OR input
to the new term, ``_1180_`` gives up the tracker's input to the new
``link_up``, ``u_tracker/_0829_`` and ``net161`` are the chain and
``scan_en`` nets that the flop joins, and six are the tie nets of c4_r4,
c5_r3 and c5_r4, which lost the inputs of the used cells. The router rerouted
no other net (``make eco13-diff``, ``layout_diff.txt``). The clock nets'
wires, the supply nets and the ports are unchanged.

The changed nets' global routes are held to M2 to M5, so the masks from V5
up are release 1.2's. Holding the detailed router to the same layers was
tried first and failed (below).

=======  ===============================  =======
Mask     Shapes added or removed          Reused
=======  ===============================  =======
M1       129 (V1 pads)                    no
V1       129                              no
M2       662                              no
V2       250                              no
M3       607                              no
V3       109                              no
M4       312                              no
V4       83                               no
M5       126                              no
V5 - M9  0                                yes
=======  ===============================  =======

A via counts on its cut and on both pads. Nine masks change (M1 to M5, V1 to
V4) and eight are reused, M8, V8 and M9 of the supply grid among them.

Sign-off's frozen check (trial run so13-try, its ``--only frozen`` item list):

::

   pass base_layers: 0 changes
   pass clock_tree: 0 changes
   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass layer/V5 ... layer/M9: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=35

Timing of the changed paths
---------------------------

``make eco13-timing`` times the paths into the changed ends on extracted
wires, on release 1.2's layout and on the changed one (slack in ps, worst of
each end or pin).

====================================  ========  ================  ================
Path                                  Scene     1.2 setup / hold  1.3 setup / hold
====================================  ========  ================  ================
to ``r_data[2]`` D (read data)        func SS   191.9 / 105.9     137.9 / 105.9
to ``r_data[2]`` D                    func FF   482.9 / 29.4      459.4 / 29.5
through tracker ``_4103_`` (link_up)  func SS   285.8 / 159.7     251.6 / 230.6
through tracker ``_4103_``            func FF   526.6 / 76.3      512.7 / 98.8
to the new flop's D                   func SS   n/a               117.0 / 147.4
to the new flop's D                   func FF   n/a               456.2 / 69.3
to the new flop's SI                  shift FF  n/a               9,616.4 / 25.5
to ``s4_seg[5]`` SI (chain, after)    shift FF  9,615.5 / 29.8    9,604.9 / 53.3
====================================  ========  ================  ================

No path needed repair, so no spare buffer was used, and the clock wiring
stayed as it was, which the 9.4 ps of hold margin at FF asks for.

Trials
------

=========  ========================================================  ======================================
Trial      Change                                                    Result
=========  ========================================================  ======================================
eco13-1    bit ORed at read data bit 2's flop input, through its     setup -32.1 ps at ``r_data[2]``
           hold buffer, from gates 25 um away; all layers open       (SS); M6, M7, V5 and V6 changed by
                                                                     two long nets
eco13-2    detailed router held to M2 to M5                          8,159 faults after 18 min: the router
                                                                     took other nets' wires above M5 as
                                                                     faults; stopped
eco13-3    global routes held to M2 to M5, router free; the CTRL     masks from V5 up kept; setup +32.5 ps,
           decode taken from the OR4 at x = 117 um                   the OR4x1 slowed by a 55-um load
eco13-4    decode from the read multiplexer's own AND terms, bit     +137.9 ps, kept
           ORed into the OR's slack-rich first term
=========  ========================================================  ======================================

Sign-off and own checks
-----------------------

Run signoff-9 (``signoff run signoff/longridge_dptx_13.toml --record`` on
commit 4da53fa, with the layout above, DEF sha256 aa54d6c1...) ended:

::

   PASS  frozen       14 of 14 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 1501 s
   PASS  faults       7 of 7 items passed, 1906 s
   figures: ... synth_cells=35006 ... power_mw=57.981 period_ns=0.8 setup_slack_ns=0.051148 hold_slack_ns=0.009393 ...
   SIGNOFF PASS longridge_dptx_13: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures equal release 1.2's (run signoff-8) to the last digit for
setup, hold, cell area and die, and the power differs by less than 0.01 mW.
Sign-off's ``equiv`` and ``rtl`` checks take the spare flop for the
register without help. The project's equivalence tool does not: under its
own name the flop paired with nothing and the check ended without an answer
after 13 minutes, also with the resets named. Compared under the register's
name (``eco/names13.txt``, ``scripts/rename_cells.py``) it proves the routed
netlist equal to the patched RTL in about a minute.

The own checks on the same layout:

======================================  ==============================================
Check                                   Result
======================================  ==============================================
``make check-release12``                release 1.2's rebuilt DEF equals 06f4f5f7...
``make eqcheck13-synth``, ``-routed``   equivalent, both
``make check-spares13``                 15 used, 465 left, worst reach 28.0 um
``make check-floorplan13``              0 misses, the used flop counted as chained
``make check-lef13``                    1,499 pins equal to release 1.2's abstract
``make views-timing13``                 pass at SS, TT and FF, largest optimism 0.70 ps
``make gls13`` (run gls13-b)            12 of 12 pass, 30 min
``make test-ring-ready13``              mutant caught at SS and FF, design passes
``make eco13-diff``                     no cell, port, supply or clock wire changed
======================================  ==============================================

The first timed run (gls13-a) failed ``regs`` at SS. The bench's new reset
in that run let ``lrst_n`` fall 0.25 ns before a pxclk edge, and the first
flop of the pixel side's copy of the link reset took it one edge later, as
the design's budget of three pxclk edges allows, while the timed bench
counted two edges from the port. The timed bench now counts from 0.8 ns
after the fall, the constraints' reset bound, as it did for ``pxrst_n``, and
all twelve runs pass (gls13-b).

One make call of the ring_ready test passed ``THREADS=1`` to its whole
sub-make, which reached the layout's stamps and rebuilt release 1.2's
layout with one thread for the floorplan and placement. The rebuilt DEF
equalled the recorded hash, and the setting is now private to the test's
runs.

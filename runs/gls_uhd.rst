Timed runs of the UHD derivative's routed layout
================================================

The derivative's first routed layout (``build/pnr``, built from commit
849d6c3, ``eco.v`` sha256 9491c8b1...) was simulated with the delays of its
extraction for the first time. The timed simulation, the ring_ready mutant
test and a new mutant test for ``FULL_UPDATE`` ran from the checkout as it
stands, with ``BLOCK`` at its default (``longridge_dptx_uhd``) and four
threads::

   make gls
   make test-ring-ready
   make test-full-update-rise

None of these targets depends on a layout stage. The SDF is written from
``eco.v``, the views' SPEF (sha256 a1d045e2... at SS, 1462be46... at FF) and
the functional constraints, and no stamp of ``build/pnr`` changed. The bench
is the derivative's copy from ``make bench-src`` with ``eco/tb_timed.patch``
on top, which applied with line offsets in two hunks and no fuzz.

Timed simulation
----------------

All twelve runs passed on the first try, so nothing in the bench's timing
assumptions or the allowed list was changed. ``make gls`` took 35 min 42 s,
of which writing the two SDF files and the glitch monitor took about two
minutes. The simulator kept about one core busy although it was given four.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 14 16 12 20

   * - Run
     - Corner
     - Time (s)
     - Settling
     - Synchronizers
     - Reset
     - Verdict
   * - ``regs``
     - SS
     - 482
     - 1,536
     - 19
     - 14
     - pass
   * - ``reset_lrst``
     - SS
     - 80
     - 1,536
     - 6
     - 0
     - pass
   * - ``workload``
     - SS
     - 153
     - 1,536
     - 8
     - 0
     - pass
   * - ``linkloss``
     - SS
     - 156
     - 1,536
     - 14
     - 0
     - pass
   * - ``sendall``
     - SS
     - 139
     - 1,536
     - 10
     - 29
     - pass
   * - scan shift
     - SS
     - 32
     - 0
     - 0
     - 0
     - pass, 419 of 419 pins toggled
   * - ``regs``
     - FF
     - 476
     - 6
     - 6
     - 167
     - pass
   * - ``reset_lrst``
     - FF
     - 71
     - 6
     - 2
     - 12
     - pass
   * - ``workload``
     - FF
     - 134
     - 6
     - 0
     - 0
     - pass
   * - ``linkloss``
     - FF
     - 148
     - 6
     - 5
     - 0
     - pass
   * - ``sendall``
     - FF
     - 132
     - 6
     - 3
     - 4
     - pass
   * - scan shift
     - FF
     - 24
     - 0
     - 0
     - 0
     - pass, 419 of 419 pins toggled

No run had a violation at a clock gate or an SRAM, an unexplained
violation or a pulse shorter than 130 ps on any of the 419 watched clock
pins (403 clock gates and the SRAMs' clock pins). The settling violations all
fall before 1.6 ns at SS and 0.7 ns at FF. Of the allowed synchronizers,
only the slot toggles (``u_segbuf/g_full_sync`` and ``g_free_sync``) and,
once in ``sendall`` at FF, the first flop of ``u_clkrst/u_lrst_sync`` were
hit. The reset violations are at flops of the line, the framer, the
scramblers, the RS encoders and the tracker that an ``lrst_n`` fall reached
mid-cycle, within the 0.8-ns bound.

Against the base part the runs take longer (``regs`` at SS 482 s against
306 s), and release 1.3's twelve runs took 30 minutes.

Every bench run reports four changes to unknown on clock pins after the
first 4 ns, which the verdict counts but does not judge. A probe run of
``reset_lrst`` at SS with the monitor printing each one named them: the read
clock gates of both staging SRAMs (``u_stage0``, ``u_stage1``) at 31.98 ns
and the SRAMs' ``rclk`` 34 ps later. That is the first hclk pulse after the
first ``lrst_n`` release at 30 ns. The gates' enable is the gearbox's
``rd_run``, which only an hclk edge under ``h_rst_n`` can reset, and hclk
stands still until the release, so the enable is still unknown at that
pulse. After it the pins stay known, and the scan shift has none. In silicon
the register holds some value at power-up, so that pulse may or may not read
the staging SRAMs while the hclk side is held in reset. We take that as
harmless, because the gearbox's read registers are reset at the same edges,
but it was not checked beyond these runs.

The ring_ready mutant
---------------------

``scripts/ring_ready_mutant.py`` stopped on the derivative's netlist::

   ring_ready mutant: u_stagectl/_081_/Y (_1983_) is read by ['u_gearbox/_569_/A2',
   'u_stagectl/_099_/A2'], expected hold11825 and one pin in u_gearbox

The register's hold multiplexer (``u_stagectl/_099_``) now reaches D
through two hold buffers (``hold10877``, ``hold11825``), and the script took
the cell driving D for the multiplexer. It now passes buffers on the way
back from D, each of which must be the only other pin on its net, and keeps
every other check. The edit then moves the same two pins as before, and
``make test-ring-ready`` took 2 min 44 s:

::

   routed netlist at SS: passes, as it should
   mutant at SS: caught, BENCH FAIL at 22946.009 ns: ERR shows a staging overrun or underrun
   routed netlist at FF: passes, as it should
   mutant at FF: caught, BENCH FAIL at 22945.885 ns: ERR shows a staging overrun or underrun
   ring_ready inverted: caught at SS FF

The mutant's annotation line equals the routed netlist's at both corners
(45,200 of 45,200 cells matched).

FULL_UPDATE loaded at the rising hclk edge
------------------------------------------

``full_update`` is an lclk register that the hclk read path takes, so its
load term ANDs in ``hclk_phase`` and the bit changes at the lclk edge that
is a falling hclk edge, half an hclk period after ``s_axi_bvalid`` rises.
The mutant inverts ``hclk_phase`` in that term alone, so the bit changes one
lclk cycle later, at the next rising hclk edge. No run without delays sees
it (*longridge-dptx testbench*, Full update). In the routed netlist it
shows where a read of ``CTRL`` is accepted at exactly that rising edge. The
hclk flop ``u_regs/r_data[2]`` takes its value at the edge, and the bit's
new value only reaches its D pin afterwards, 179 ps after the clock at SS
and 76 ps at FF in the timer's hold analysis (slack 162 ps and 61 ps).
The read returns the old value, as silicon would, where the design returns
the new one. ``regs`` reads ``CTRL`` at that edge three times (the reads one
edge after ``s_axi_bvalid`` on writes of bit 2 both ways, and after the
write with ``LINK_EN`` that follows a link reset), and each read fails.
``sendall`` reads ``CTRL`` and ``STATUS`` only some cycles after a write, and
the tracker sees ``link_up`` one lclk cycle later, which its rules absorb,
so ``sendall`` passes with the mutant.

``scripts/full_update_mutant.py`` plants it in ``eco.v``. The divider flop
``u_clkrst/u_div/div_q`` has only QN, so QN and the net
``u_clkrst/u_div/phase`` buffered from it carry the complement of
``hclk_phase``, which the script confirms by the true phase reaching the
hclk mux. It collects every net repeated from QN through buffers and
inverters, with its phase, and walks the combinational cone of
``full_update``'s D back to flops. Exactly one pin of that cone reads one of
those nets: ``u_regs/_2375_/B``, an input of the OR4 that makes the inverted
load term, on ``u_regs/net7162`` (the complement, after hold buffers
``hold7589`` and ``hold7590``). The other gates of the register unit that
select by ``hclk_phase`` read that net beside ``u_regs/net7164``, the true
phase after hold buffers ``hold7594`` and ``hold7592`` (18 gates read both),
and the script moves the pin to the net of the other phase read most
often beside it. No cell is added, and the hold padding stays on the path,
which is about 30 ps longer at SS by the SDF's cell delays. The script
checks that one line changed, that each net gained or lost only that pin,
and that the cone then reads the new net alone. It stops on any other shape
(tried with ``ring_ready`` and ``lvl_run`` as the register, which read two
phase pins, and with a scan flop as the divider).

``make test-full-update-rise`` (``scripts/full_update.mk``) runs ``regs``
(seed 11) and ``sendall`` (seed 7) at SS maximum and FF minimum delays on
both netlists, eight runs side by side with one thread each, in 12 min
48 s. The routed netlist must pass every run. A mutant run that fails must
fail on the bench's ``CTRL``, ``FULL_UPDATE``, ``STATUS`` or send-all
checks alone, with the same annotation line as the routed run, or the
target fails. A mutant that passes every run is printed as a survivor with
its reason, and the target still ends with 0, since that is a weakness of
the bench and not of the design.

=========  ========  ========  =======  ================================================
Run        Corner    Netlist   Verdict  First failure
=========  ========  ========  =======  ================================================
regs       SS        routed    pass
regs       SS        mutant    FAIL     418.009 ns: ``CTRL`` read 1 edge after
                                        ``s_axi_bvalid`` on a write of 5 over 1 returned 1
sendall    SS        routed    pass
sendall    SS        mutant    pass
regs       FF        routed    pass
regs       FF        mutant    FAIL     417.885 ns: the same
sendall    FF        routed    pass
sendall    FF        mutant    pass
=========  ========  ========  =======  ================================================

::

   mutant, SS/regs: caught, 3 bench failures, first: BENCH FAIL at 418.009 ns: CTRL read 1 edges
     after s_axi_bvalid rose on a write of 00000005 over 00000001 returned 00000001
   BENCH FAIL at 480.409 ns: CTRL read 1 edges after s_axi_bvalid rose on a write of 00000001 over
     00000005 returned 00000005
   BENCH FAIL at 81538.809 ns: CTRL read 1 edges after s_axi_bvalid rose on the LINK_EN write
     returned 00000001
   FULL_UPDATE loaded at the rising hclk edge: caught by SS/regs FF/regs, survived SS/sendall FF/sendall

The annotation lines of the mutant's runs equal the routed runs' at both
corners, so the moved pin keeps its old wire delay. The judging step was
tried on the same results with the make's sub-make left out: with a failure
pattern that matches nothing it failed (``it failed but not on the
FULL_UPDATE checks (0 of 3 bench failures)``), and with ``sendall`` alone it
printed the survivor and ended with 0.

Reset assertion at 1.5 GHz, run signoff-15
------------------------------------------

On the derivative's layout of commit bcb5e3c (DEF sha256 0857cdd5...), the
timed simulation of ``make signoff`` (run signoff-15) passed eleven of its
twelve runs and failed ``reset_lrst`` at SS: 14 timing-check violations
that the verdict does not explain, taken from ``violations.tsv`` of that run:

.. code-block:: text

   lrst_n fell at 9363.954 ns (the run's fourth link reset)
   data event   check   instance                                 clock edge
   9364.647     setup   u_scrambler2/state_copy[3][5]            9364.670
   9364.668     setup   u_scrambler3/state_copy[1][4]            9364.683
   9364.669     hold    u_scrambler3/state_copy[2][4], [3][4]    9364.682
   9364.671     setup   u_rsenc3/a1[6]                           9364.677
   9364.680     hold    u_rsenc3/a1[1]                           9364.677
   9364.683     hold    u_rsenc3/a2[3]                           9364.677
   9364.684     hold    u_rsenc3/a1[5]                           9364.678
   (each row twice, once for each of the cell's two checks)

Each data event lies 693 to 730 ps after ``lrst_n`` fell, and the verdict
explains data-pin violations only within one lclk period (666.7 ps) of a
reset's fall. No violation lies between the fall and these events, so they
are not the tail of earlier ones. All these flops take a synchronous reset
from the link reset synchronizer. A probe on the same layout and extraction
at SS (``report_checks`` in the timer) read 349.0 ps from ``lrst_n`` to the
synchronizer's reset pin, through the port buffer and six repair buffers,
three of these seven being hold cells, and found no timed path from ``lrst_n`` through
the synchronizer's asynchronous clear to these flops: the constraints bound
the assertion to the synchronizers' reset pins alone, so the rest of its
way is not timed, although the constraints' comment on the resets says
that an assertion reaches every domain within one cycle. The rest of the
way took over 300 ps here, and the assertion met the flops' clock edge.

Whether a flop takes its reset a cycle later makes no difference while
``lrst_n`` is held for its minimum length, but the timed run's verdict
holds the project to its one-period bound, and this layout misses it. The
fix that this record left open, to time the assertion to every flop that
it resets and lay out again, is the next section; the bound of the verdict
was not widened. The base part's runs at 800 ps
passed (run signoff-14).

Reset assertion bounded, runs probe-37, gls-37 and signoff-17
-------------------------------------------------------------

The constraints now bound each reset's assertion in two parts, since the
timer does not follow a synchronizer's asynchronous clear on to its output:
a quarter of the period from the port to its synchronizer's flops, and 0.65
of it from the synchronizer's output flop to every register's data pin,
both without clock latency (commit 2ee9bf5). Run probe-37 read these bounds
on signoff-15's layout and extraction at SS (``report_checks`` in the timer),
which fails them, as the layout that missed the verdict should:

.. code-block:: text

   bound                                         required  actual   slack
   lrst_n to u_l_rst's flops (166.7 ps)          185.0     349.0   -164.0
   pxrst_n to u_px_rst's flops (166.7 ps)        202.0     248.2    -46.2
   u_l_rst's output flop to u_rsenc3/a1[3]       397.2     492.0    -94.8
     (433.4 ps)
   u_px_rst's output flop to u_ingest/crc[15]    411.0     454.1    -43.1
   frst_n's two parts                            met, +85.2 and +360.4

The same probe with the timer's preset and clear arcs switched on read
840.4 ps from ``lrst_n`` to ``u_rsenc3/a3[7]``, against 647.2 ps
required (one period less the flop's setup).

The derivative laid out anew on that commit (run reset-1, ``make gds
THREADS=8``, DEF sha256 dda4d534...) meets both parts at the ECO stage's
reading: the worst setup path of the layout is the new port bound of
``pxrst_n`` (+6.9 ps at SS), and in sign-off's reading ``lrst_n`` reaches
its synchronizer in 142.2 ps at SS, where it took 349.0. Run gls-37, ``reset_lrst`` alone at SS on this
layout (``make gls GLS_RUNS=reset_lrst:2 GLS_CORNERS=SS GLS_SCAN_RUNS=``),
shows no violation on the flops of the link logic after any of the four
``lrst_n`` assertions, but two that the verdict does not explain, hold on
the hclk divider's flop:

.. code-block:: text

   lrst_n fell at 4029.186 ns and 6694.252 ns
   data event   check   instance                   clock edge   short by
   4031.095     hold    u_clkrst/u_div/div_q       4031.087     6 ps
   6695.761     hold    u_clkrst/u_div/div_q       6695.753     6 ps

These lie 1.9 ns and 1.5 ns after the fall. The divider stops when its
``run`` input, ``lrst_sync_n | h_rst_n``, falls: ``lrst_sync_n`` leaves
``u_lrst_sync`` at an lclk edge, clears the hclk reset synchronizer
``u_h_rst`` through its asynchronous clear, and ``h_rst_n`` then reaches the
divider's flop. The timer does not follow that clear either, so this path
is timed by no constraint. With the preset and clear arcs switched on, the
timer reads it at SS as a path of one lclk period that misses by 140.7 ps
on this layout and by 72.4 ps on the base part's new layout at 800 ps: the
divider's flop takes lclk at the root (19.8 ps of insertion on the
derivative), ``u_lrst_sync`` at a leaf (304.1 ps, late), and the way from
``u_lrst_sync``'s clock pin through ``u_h_rst`` to the divider's D pin
takes 500.1 ps. A bound in the constraints
cannot close it while the two flops are that far apart in the tree; the
fix that this record leaves open is in the RTL, to take ``h_rst_n`` into
the divider's ``run`` through a two-flop synchronizer on lclk, so that the
flop that stops hclk sees only lclk-timed data.

The first sign-off run on this layout (signoff-17-a) found removal in
``shift`` short at the link reset synchronizer's first flop (-2.5 ps at TT,
-3.9 ps at FF): the port's path to it is now short, and the ECO stage's
hold repair neither saw nor mends removal. A first change that let the
stage's hold figure include removal (run eco-removal-a) set off the hold
repair on every end under its margin, 2,186 hold buffers, left the removal
at -2.7 ps and the route with two spacing violations, and was taken back.
The ECO stage of commit 75e32d6 puts a BUFx2 of its own in front of each
asynchronous pin under the hold margin of removal slack instead: on this
layout the two reset pins of ``u_l_rst`` (run reset-3, DEF sha256
0d5a1f11...). Run signoff-17 (``make -j 6 signoff SIGNOFF_ARGS=--record
LEVEL=longridge_dptx_uhd_1500 THREADS=8``) then passed the slack check, and
its timed simulation gave:

.. code-block:: text

   run          SS                              FF
   regs         FAIL, 1 unexplained (div_q)     PASS
   reset_lrst   FAIL, 2 unexplained (div_q)     PASS
   workload     PASS                            PASS
   linkloss     PASS                            PASS
   sendall      FAIL, 1 unexplained (div_q)     PASS
   scan_shift   PASS                            PASS

Every unexplained violation is hold at ``u_clkrst/u_div/div_q``, 1.5 to
1.9 ns after an ``lrst_n`` fall (``regs`` 60489.913 ns, 1.59 ns after the
fall at 60488.323; ``sendall`` 9811.309 ns, 1.72 ns after 9809.585), and
none lies on the link logic's flops. ``test-full-update-rise`` fails with
them, since its routed runs at SS fail the same way before the mutant is
judged. The base part's twelve runs at 800 ps passed on its new layout
(run signoff-16).

Divider run input from lclk flops, runs probe-39, signoff-18 and ring-39
-------------------------------------------------------------------------

Commit e01c821 gives the divider ``run = lrst_sync_n | (h_rst_l_n &
~|lrst_hist_q)``: ``h_rst_l_n`` is ``h_rst_n`` through a new two-flop
synchronizer on lclk (``u_h_rst_lsync``), and ``lrst_hist_q`` holds
``lrst_sync_n`` at the last three lclk edges, so that the copy acts only
once ``lrst_sync_n`` has been low at three edges. Every input of the
divider's flop is now launched by an lclk flop. The own check
``divider-run`` (commit 5f9319b) times that input with the timer's preset
and clear arcs switched on. Run probe-39 ran it on the layouts of runs
signoff-16 and signoff-17, before the mend, where it fails at every corner
on the launch from ``u_h_rst`` and at SS on setup:

.. code-block:: text

   layout                      corner  launch from u_h_rst  setup at div_q/D
   signoff-16 (base, 800 ps)   SS      MISS                 -72.8 ps
                               TT      MISS                 +176.7
                               FF      MISS                 +319.6
   signoff-17 (UHD, 666.7 ps)  SS      MISS                 -124.2
                               TT      MISS                 +99.5
                               FF      MISS                 +224.9

On the derivative's new layout (commit a4f91e2, DEF sha256 181964f0...,
run signoff-18) the check passes at every corner: setup at the divider's D
pin +60.4 ps at SS, hold +233.1 ps at FF, and ``h_rst_n``'s fall through
``u_h_rst``'s clear reaches the copy's first flop 803.4 ps after the lclk
edge at SS, against the two periods (1,333.4 ps) that the three-edge wait
gives it. No asynchronously cleared flop reaches the divider or any of the
403 clock gates' enables at any corner.

Run signoff-18's timed simulation (``make -j 6 signoff
SIGNOFF_ARGS=--record LEVEL=longridge_dptx_uhd_1500 THREADS=8``) then gave:

.. code-block:: text

   run          SS      FF
   regs         PASS    PASS
   reset_lrst   PASS    PASS
   workload     PASS    PASS
   linkloss     PASS    PASS
   sendall      PASS    PASS
   scan_shift   PASS    PASS

with no unexplained violation and no pulse under 110 ps on the 419 gated
clock and SRAM clock pins. The new synchronizer's first flop has its row
in ``tests/cases/gls_allowed.txt``; it shows no violation in these runs.
``test-full-update-rise`` passes in the same make run (caught by ``regs``
at SS and FF; ``sendall`` does not catch it). ``test-ring-ready`` failed
in that run before any simulation: the timing repair had put an inverter
between ring_ready and the next scan input (``rebuffer7019``), and the
mutant script refused the netlist. With the script of commit e9a4a36,
which leaves a cell that feeds scan inputs alone where it is, run ring-39
(``make test-ring-ready LEVEL=longridge_dptx_uhd_1500 THREADS=4`` on a
copy of signoff-18's build folder) caught the mutant at SS and FF.

Open
----

* As with ring_ready, no proof by the equivalence checker that the edited
  netlist equals the RTL with the mutant was tried. The argument that it is
  the mutant rests on the routed netlist's proof and the structure that the
  script checks.
* The staging read gates' unknown pulse after the first reset is counted and
  explained above, not judged by the verdict.

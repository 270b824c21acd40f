Releases
========

The main line after release 1.5
-------------------------------

Commit 2ee9bf5 bounds each reset's assertion from the pin to every flop
behind its own synchronizer (``runs/gls_uhd.rst``), which changes synthesis
and every layout stage of both levels, and commit 75e32d6 gives the ECO
stage a buffer for an asynchronous pin short of removal slack. The base
part in its compact outline was laid out anew on 2ee9bf5 (DEF sha256
49dd8d57...) and recorded by run signoff-16: ``make -j 6 signoff
SIGNOFF_ARGS=--record THREADS=8`` in the development build, in 103 minutes,
beside the first sign-off run of the derivative on the same commit for most
of them. The ECO stage of 75e32d6 found no such pin on this layout and
wrote the same DEF byte for byte. The sign-off command gave::

   PASS  frozen       2 of 2 items passed, 111 s
   PASS  slack        48 of 48 items passed, 145 s
   PASS  clocks       16 of 16 items passed, 1646 s
   PASS  power        5 of 5 items passed, 2398 s
   PASS  ir           2 of 2 items passed, 3445 s
   PASS  bench        18 of 18 items passed, 3474 s
   PASS  drc          3 of 3 items passed, 3626 s
   PASS  mutants      2 of 2 items passed, 3775 s
   PASS  gatesim      24 of 24 items passed, 3793 s
   PASS  faults       10 of 10 items passed, 2361 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS longridge_dptx_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

with setup +26.2 ps at SS (a store read, an estimate), hold +4.6 ps at FF
in ``shift``, power 57.93 mW and IR drop 1.61%, and all eleven own-check
parts passed in the same make run, the timed simulation's twelve runs
among them. No ``--release`` run was made of this layout; release 1.5
(commit da83e8a) stays the released base part.

The derivative at 1.5 GHz was laid out anew on 2ee9bf5 and given the ECO
stage of 75e32d6 (DEF sha256 0d5a1f11...); run signoff-17, ``make -j 6
signoff SIGNOFF_ARGS=--record THREADS=8 LEVEL=longridge_dptx_uhd_1500`` in
the development build, took about 130 minutes::

   PASS  slack        48 of 48 items passed, 205 s
   PASS  frozen       4 of 4 items passed, 216 s
   PASS  clocks       16 of 16 items passed, 756 s
   PASS  power        5 of 5 items passed, 3895 s
   PASS  bench        18 of 18 items passed, 3948 s
   PASS  ir           2 of 2 items passed, 4197 s
   PASS  drc          3 of 3 items passed, 4226 s
   PASS  mutants      2 of 2 items passed, 4545 s
   PASS  gatesim      24 of 24 items passed, 4852 s
   PASS  faults       8 of 8 items passed, 2708 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS longridge_dptx_uhd_1500: 30 passed; not applicable: antenna, rebuilt, levels, record

with setup +14.0 ps at SS (a store read, an estimate), hold +7.7 ps at FF
(removal in ``shift`` behind the ECO stage's new buffer), power 63.57 mW and
IR drop 2.39%. Ten of its twelve own-check parts passed; ``gls`` and
``test-full-update-rise`` failed, both on hold violations at the hclk
divider's flop at SS after an ``lrst_n`` assertion (``runs/gls_uhd.rst``).
An earlier run on the layout before the ECO stage's buffers (signoff-17-a)
failed the slack check on that removal and was then killed for memory
beside signoff-16. The derivative is therefore not signed off.

Release 1.5
-----------

Release 1.5 is the base part in the compact outline, laid out again for
the tracker and register mends (commit 32b540e), the SRAM views' derate
from the kit's corner spread, the narrowed waivers of the timed simulation
and the tree stage's reading of the forwarded clocks in ``func`` (commit
bcb5e3c). Its figures were recorded by run signoff-14: ``make -j 6 signoff
SIGNOFF_ARGS=--record THREADS=8`` in the development build on the layout of
commit bcb5e3c (DEF sha256 7c72146e...), in 119 minutes beside run
signoff-15. The sign-off command gave::

   PASS  frozen       2 of 2 items passed, 112 s
   PASS  slack        48 of 48 items passed, 154 s
   PASS  clocks       16 of 16 items passed, 2895 s
   PASS  bench        18 of 18 items passed, 3746 s
   PASS  power        5 of 5 items passed, 3846 s
   PASS  ir           2 of 2 items passed, 4041 s
   PASS  drc          3 of 3 items passed, 4104 s
   PASS  gatesim      24 of 24 items passed, 4247 s
   PASS  mutants      2 of 2 items passed, 4276 s
   PASS  faults       10 of 10 items passed, 2527 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS longridge_dptx_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

with setup +32.0 ps at SS, hold +9.7 ps at FF, power 57.92 mW and IR drop
2.16%, and all eleven own-check parts passed in the same make run. The
timed simulation passed its twelve runs, with none of the reset
synchronizers' waiver rows matching a violation.

The release run, release-1.5, is ``make -j 8 signoff SIGNOFF_ARGS=--release
THREADS=8`` in a clean clone of commit da83e8a with an empty build folder
and an empty HOME. It synthesized the RTL, laid it out to the same DEF as
run signoff-14 (sha256 7c72146e...), rebuilt release 1.1's floorplan from
cdb939b for the frozen check, wrote the GDS and views, and ran the sign-off
command beside the eleven own-check parts. It ended in 111 minutes (6,643
s), with ``make ci`` running beside it for 27 of them (run ci-32)::

   PASS  frozen       2 of 2 items passed, 130 s
   PASS  slack        48 of 48 items passed, 207 s
   PASS  clocks       16 of 16 items passed, 1710 s
   PASS  bench        18 of 18 items passed, 2377 s
   PASS  drc          3 of 3 items passed, 3574 s
   PASS  power        5 of 5 items passed, 3599 s
   PASS  ir           2 of 2 items passed, 3779 s
   PASS  gatesim      24 of 24 items passed, 3935 s
   PASS  mutants      2 of 2 items passed, 3938 s
   PASS  faults       10 of 10 items passed, 2362 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS longridge_dptx_compact: 31 passed; not applicable: antenna, rebuilt, levels
   command: 0
   own-checks: 0
   check-lef: 0
   views-timing: 0
   eqcheck-synth: 0
   eqcheck-routed: 0
   gls: 0
   check-spares: 0
   check-floorplan: 0
   test-ring-ready: 0
   test-full-update-rise: 0
   test-frozen-start: 0
   every part passed

``report.json`` of the run holds ``"release": true``. ``make ci`` (through
``.ci/run``) passed all eight steps on a clean clone of commit 586e082, which
adds records, the derivative's figures and pictures to da83e8a, with an
empty HOME, in 26 minutes 44 seconds beside the release run (run ci-32).

Release 1.5 is therefore signed off: SIGNOFF PASS with the release bars and
every own check passing in the same make run. Commit da83e8a is the release
commit; later commits change records, documents, pictures and the
derivative's rows of ``runs/signoff.csv`` only.

The derivative at 1.5 GHz, run signoff-15
-----------------------------------------

The derivative's layout of the same commit bcb5e3c (DEF sha256
0857cdd5...) was recorded by run signoff-15: ``make -j 6 signoff
SIGNOFF_ARGS=--record THREADS=8 LEVEL=longridge_dptx_uhd_1500`` in the
development build, in 144 minutes beside run signoff-14::

   PASS  frozen       4 of 4 items passed, 206 s
   PASS  slack        48 of 48 items passed, 226 s
   PASS  clocks       16 of 16 items passed, 778 s
   PASS  bench        18 of 18 items passed, 3508 s
   PASS  power        5 of 5 items passed, 5014 s
   PASS  drc          3 of 3 items passed, 5052 s
   PASS  ir           2 of 2 items passed, 5076 s
   PASS  mutants      2 of 2 items passed, 5356 s
   PASS  gatesim      24 of 24 items passed, 5365 s
   PASS  faults       8 of 8 items passed, 2655 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS longridge_dptx_uhd_1500: 30 passed; not applicable: antenna, rebuilt, levels, record

with setup +16.9 ps at SS (a store read, an estimate), hold +9.0 ps at FF,
power 63.51 mW and IR drop 1.92%. The forwarded clocks met their stretch
(``s_axi_hclk`` +3.6 ps at SS and +4.3 ps at FF, ``phy_hclk`` +3.1 and
+3.4 ps), which closes release 2.1's miss. Eleven of the twelve own-check
parts passed; the timed simulation failed on ``reset_lrst`` at SS, with 14
timing-check violations past the verdict's one-period bound after an
``lrst_n`` assertion (``runs/gls_uhd.rst``). The derivative is therefore
not signed off, and no ``--release`` run was made of it.

Release 1.4
-----------

Release 1.4 is the base part ``longridge_dptx`` laid out again in the
compact outline (die 170.748 by 131.22 um, 22,406 um2), judged with
``signoff/longridge_dptx_compact.toml``. Its figures were recorded by run
signoff-12: ``make -j 8 signoff SIGNOFF_ARGS=--record THREADS=8`` in the
development build on the layout of commit aabf174 (DEF sha256
17f6401b...), in 47 minutes. The sign-off command gave::

   PASS  frozen       2 of 2 items passed, 79 s
   PASS  slack        48 of 48 items passed, 129 s
   PASS  bench        18 of 18 items passed, 1176 s
   PASS  power        5 of 5 items passed, 1219 s
   PASS  ir           2 of 2 items passed, 1261 s
   PASS  drc          3 of 3 items passed, 1286 s
   PASS  clocks       16 of 16 items passed, 1309 s
   PASS  mutants      2 of 2 items passed, 1605 s
   PASS  gatesim      24 of 24 items passed, 1636 s
   PASS  faults       10 of 10 items passed, 885 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS longridge_dptx_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

with setup +64.4 ps at SS, hold +8.4 ps at FF, power 57.70 mW and IR drop
1.82%. Two own-check parts failed in that make run, each on a fault of its
own test and not of the layout. ``test-frozen-start`` gave the sign-off
command a ``frozen_start`` variable that the new configuration did not
have (``SIGNOFF ERROR: -D frozen_start: [vars] has no such entry``), and
``test-full-update-rise`` stopped before it ran, because the mutant planter
found two candidate nets tied on this netlist (``no single net of the
other phase is read beside net666``). The configuration now names its
frozen start as a variable (79577f2), and the planter picks among the
register unit's own readers of the other phase, which gives the same net
as before on release 2.1's netlist (6cfc76b). Run again on the same
layout, the first failed on the swapped pins as it should, and the second
caught the mutant with ``regs`` at SS and FF (``sendall`` passes with it,
as before). The other ten parts passed. ``make test-own-checks`` also
needed a later bad case for the forwarded clocks, since the 60 ps that it
added left the compact layout's ``s_axi_hclk`` at 320 ps of its 377-ps
bound, and now adds 150 ps (79577f2).

On the same layout, ``make test-own-checks``, ``test-check-floorplan``,
``test-region-density``, ``test-check-lef``, ``test-check-spares``,
``test-views-timing``, ``test-pictures``, ``test-gls`` and
``test-frozen-start`` each saw their checks fail on the bad cases, the
utilization and floorplan checks among them on the other level's 52%.

The release run, release-1.4, is ``make -j 8 signoff SIGNOFF_ARGS=--release
THREADS=8`` in a clean clone of commit 450fb9b with an empty build folder
and an empty HOME. It synthesized the RTL, laid it out to the same DEF as
run signoff-12 (sha256 17f6401b...), rebuilt release 1.1's floorplan from
cdb939b for the frozen check, wrote the GDS and views, and ran the sign-off
command beside the eleven own-check parts. It ended in 48 minutes (2,893 s)::

   PASS  frozen       2 of 2 items passed, 87 s
   PASS  slack        48 of 48 items passed, 136 s
   PASS  clocks       16 of 16 items passed, 630 s
   PASS  power        5 of 5 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 1410 s
   PASS  ir           2 of 2 items passed, 1413 s
   PASS  bench        18 of 18 items passed, 1443 s
   PASS  mutants      2 of 2 items passed, 1638 s
   PASS  gatesim      24 of 24 items passed, 1714 s
   PASS  faults       10 of 10 items passed, 890 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS longridge_dptx_compact: 31 passed; not applicable: antenna, rebuilt, levels
   command: 0
   own-checks: 0
   check-lef: 0
   views-timing: 0
   eqcheck-synth: 0
   eqcheck-routed: 0
   gls: 0
   check-spares: 0
   check-floorplan: 0
   test-ring-ready: 0
   test-full-update-rise: 0
   test-frozen-start: 0
   every part passed

``make ci`` (through ``.ci/run``) ran alone on a clean clone of commit
450fb9b with an empty HOME, after the release run (run ci-1.4). It runs in
two lanes: the reference model's self-test and the compact level's bench
with coverage and mutants (570 s) in one, and synthesis (11 s), placement
on four threads (51 s), equivalence (7 s), the early check (141 s), the
floorplan and density checks (14 s) and the derivative's bench (534 s) in
the other. All eight steps passed in 12 minutes 38 seconds, against 23
minutes 45 seconds for release 2.1's steps run one after another.

Release 1.4 is therefore signed off: SIGNOFF PASS with the release bars and
every own check passing in the same make run. Commit 450fb9b is the release
commit; later commits change records, documents and a comment in release
2.0's configuration only.

Release 2.1
-----------

Release 2.1 is the derivative ``longridge_dptx_uhd`` at the 1.5 GHz speed
grade (lclk 666.7 ps), on release 2.0's outline and pins, judged with
``signoff/longridge_dptx_uhd_1500.toml``. It is not signed off, because one
own check misses (below). Its figures were recorded by run
signoff-11: ``make -j 8 signoff SIGNOFF_ARGS=--record THREADS=8`` in the
development build on the layout of commit 97ac9b4 (DEF sha256
9a16e825...), in 60 minutes. The sign-off command gave::

   PASS  frozen       4 of 4 items passed, 128 s
   PASS  slack        48 of 48 items passed, 153 s
   PASS  clocks       16 of 16 items passed, 1296 s
   PASS  bench        18 of 18 items passed, 1329 s
   PASS  power        5 of 5 items passed, 1545 s
   PASS  ir           2 of 2 items passed, 1988 s
   PASS  drc          3 of 3 items passed, 2066 s
   PASS  mutants      2 of 2 items passed, 2413 s
   PASS  gatesim      24 of 24 items passed, 2458 s
   PASS  faults       8 of 8 items passed, 1080 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS longridge_dptx_uhd_1500: 30 passed; not applicable: antenna, rebuilt, levels, record

with setup +7.7 ps and hold +6.2 ps, power 63.39 mW and IR drop 1.72%.
Every own-check part passed but ``own-checks``, whose clock tree report
missed ``s_axi_hclk``'s stretch (+5.1 ps at SS, +5.2 ps at FF, against 5 ps;
``runs/forward_1500.rst``). Commit 48ab889 adds its record, and is the
release commit.

A first release attempt, release-2.1-a, ran ``make -j 8 signoff
SIGNOFF_ARGS="--release --record" THREADS=8`` in a clean clone of commit
367473f. The sign-off command refused the pair of options at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Its other parts ran on tree-14's layout and were stopped when the forwarded
clocks were chosen again in the ECO stage; its timed ``regs`` at SS and FF
had passed.

The release run, release-2.1, is ``make -j 8 signoff SIGNOFF_ARGS=--release
THREADS=8`` in a clean clone of commit 48ab889 with an empty build folder
and an empty HOME. It synthesized the RTL, laid it out to the same DEF as
run signoff-11 (sha256 9a16e825...), rebuilt release 2.0's routed layout
from 1d11b8f for the frozen check, wrote the GDS and views, and ran the
sign-off command beside the twelve own-check parts. It ended in 71 minutes::

   PASS  frozen       4 of 4 items passed, 160 s
   PASS  slack        48 of 48 items passed, 174 s
   PASS  drc          3 of 3 items passed, 2050 s
   PASS  mutants      2 of 2 items passed, 2406 s
   PASS  gatesim      24 of 24 items passed, 2807 s
   PASS  power        5 of 5 items passed, 1579 s
   PASS  faults       8 of 8 items passed, 1097 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS longridge_dptx_uhd_1500: 31 passed; not applicable: antenna, rebuilt, levels
   command: 0
   own-checks: 2
   check-lef: 0
   views-timing: 0
   eqcheck-synth: 0
   eqcheck-routed: 0
   gls: 0
   check-spares: 0
   check-floorplan: 0
   test-ring-ready: 0
   test-full-update-rise: 0
   test-frozen-start20: 0
   test-gls-release20: 0
   failed: own-checks

The sign-off command gave SIGNOFF PASS with the release bars in ``func`` and
``shift`` at SS, TT and FF. Eleven of the twelve own-check parts passed. The
part ``own-checks`` failed on one item of its clock tree report, as in run
signoff-11::

   MISS s_axi_hclk high phase +5.1 ps off, limit 5
   MISS s_axi_hclk high phase +5.2 ps off, limit 5
   own checks failed: clock-tree

The stretch target of the forwarded clocks is therefore missed by 0.2 ps
in release 2.1, and the README lists it (``runs/forward_1500.rst``).
Release 2.1 has SIGNOFF PASS with the release bars but is not signed off on
account of that miss, which ``signoff/pending`` holds as the project's own
row ``forwarded_stretch_uhd_1500``.

``make ci`` alone on a clean clone of commit e273d08 (run ci-2.1), with an
empty build folder and HOME, passed its eight steps in 23 min 45 s::

   PASS model-ref (0 s)
   PASS bench (845 s)
   PASS bench-base (360 s)
   PASS synth (12 s)
   PASS place (57 s)
   PASS eqcheck (7 s)
   PASS early (135 s)
   PASS floorplan (8 s)

On the main line, run signoff-13 is ``make -j 8 signoff
LEVEL=longridge_dptx_uhd_1500 THREADS=8`` in a clean clone of commit
130182f, whose make selects the level and whose placement writes the class
report. It synthesized the RTL and laid it out to release 2.1's DEF
(sha256 9a16e825...), and the sign-off command gave SIGNOFF PASS
longridge_dptx_uhd_1500 with 31 checks, its record compared with
signoff-11's figures (``PASS record 19 of 19 items``). Eleven of the twelve
own-check parts passed. The own checks failed on ``s_axi_hclk``'s stretch,
+5.1 ps at SS and +5.2 ps at FF as before, so the derivative at 1.5 GHz
stays not signed off. It took 74 minutes, with the compact level's
bad-case runs beside it for part of that time.

Release 2.0
-----------

Release 2.0 is the UHD derivative ``longridge_dptx_uhd``, laid out anew. Its
figures were recorded by run signoff-10: ``signoff run
signoff/longridge_dptx_uhd.toml --record -j 6`` on the derivative's first
routed layout (the layout that commits 2b1e7df to 185a15b build, DEF sha256
6bbd1214...), beside the timed simulation and the views' runs, in 95 minutes.
It ran with the frozen check's start as release 1.1's floorplan was written,
which names the base part's top and SRAM master, and that check alone
failed::

   ERROR frozen       0 of 1 items passed, 121 s
           error run: yosys exited with 1: ERROR: Module `longridge_dptx_uhd' not found!
   PASS  slack        48 of 48 items passed, 337 s
   PASS  power        5 of 5 items passed, 2392 s
   PASS  coverage     3 of 3 items passed, 2403 s
   PASS  bench        18 of 18 items passed, 2432 s
   PASS  ir           2 of 2 items passed, 2734 s
   PASS  drc          3 of 3 items passed, 3539 s
   PASS  mutants      2 of 2 items passed, 4037 s
   PASS  gatesim      24 of 24 items passed, 4196 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 1331 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=35605 die_area_um2=37731 core_area_um2=36892 cell_area_um2=8153.9
     wire_length_um=5.5036e+05 power_mw=58.462 period_ns=0.8 setup_slack_ns=0.048333
     hold_slack_ns=0.008737 timed_endpoints=59244 exceptions=16 excepted_endpoints=147
   SIGNOFF FAIL longridge_dptx_uhd (not signed off): 29 passed; failed: frozen; not applicable:
     antenna, rebuilt, levels, record

With the start copied under the derivative's name and store master (commit
67334a9, ``make release-1.1-ports``), ``--only frozen`` on the same layout
gave ``PASS  frozen       2 of 2 items passed, 91 s``, and ``make
test-frozen-start`` gave ``FAIL  frozen`` with ``fail pin_order: 3 changes``
where two east pins trade places. The mutants check noted one survivor,
``u_stagectl.ring_ready inverted``, as in the base part.

The first release run, release-2.0-a, was ``make -j 8 signoff
SIGNOFF_ARGS=--release THREADS=6`` in a clean clone of commit 185a15b with an
empty build folder and HOME. It rebuilt the layout to the same DEF as run
signoff-10 (sha256 6bbd1214...), and the sign-off command's frozen check
passed, but the part ``test-full-update-rise`` stopped before its runs::

   rm: cannot remove 'build/gls/sdf_SS.hash.new': No such file or directory
   make[2]: *** [scripts/gls.mk:76: build/gls/sdf_SS.hash] Error 1

Its make and that of ``test-ring-ready`` both refreshed the timed runs' SDF
stamps at once, through the same temporary file. The two tests now run one
after the other, and each make writes the stamp through a file of its own
(commit 1d11b8f). The run was stopped there, 40 minutes in, and started again
from 1d11b8f.

The release run, release-2.0, is ``make -j 8 signoff SIGNOFF_ARGS=--release
THREADS=8`` in a clean clone of commit 1d11b8f with an empty build folder and
an empty HOME. It synthesized the RTL, laid it out to the same DEF as run
signoff-10 (sha256 6bbd1214...), wrote the GDS and views, rebuilt release
1.1's floorplan, and ran the sign-off command beside the eleven own-check
parts. It ended in 66 minutes (``make exit 0 after 3978 s``)::

   PASS  frozen       2 of 2 items passed, 136 s
   PASS  slack        48 of 48 items passed, 201 s
   PASS  drc          3 of 3 items passed, 2315 s
   PASS  ir           2 of 2 items passed, 2318 s
   PASS  mutants      2 of 2 items passed, 2622 s
   PASS  gatesim      24 of 24 items passed, 3057 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 584 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=35605 die_area_um2=37731 core_area_um2=36892 cell_area_um2=8153.9
     wire_length_um=5.5036e+05 power_mw=58.462 period_ns=0.8 setup_slack_ns=0.048333
     hold_slack_ns=0.008737 timed_endpoints=59244 exceptions=16 excepted_endpoints=147
   SIGNOFF PASS longridge_dptx_uhd: 31 passed; not applicable: antenna, rebuilt, levels
   command: 0
   own-checks: 0
   check-lef: 0
   views-timing: 0
   eqcheck-synth: 0
   eqcheck-routed: 0
   gls: 0
   check-spares: 0
   check-floorplan: 0
   test-ring-ready: 0
   test-full-update-rise: 0
   test-frozen-start: 0
   every part passed

Among the parts: the timed simulation passed 12 of 12 runs with no glitch
and no violation outside the allowed list, ``ring_ready inverted`` was
caught at SS and FF, and ``FULL_UPDATE`` loaded at the rising hclk edge was
caught by ``regs`` at SS and FF and survived ``sendall``, as the target
reports. The figures equal signoff-10's, so ``runs/signoff.csv`` is that
run's.

``make ci`` (through ``.ci/run``) then ran alone on a clean clone of commit
1d11b8f with an empty build folder and HOME. It passed all eight steps in
25 minutes 32 seconds, over the target of about 20::

   PASS model-ref (0 s)
   PASS bench (871 s)
   PASS bench-base (421 s)
   PASS synth (12 s)
   PASS place (65 s)
   PASS eqcheck (8 s)
   PASS early (146 s)
   PASS floorplan (9 s)
   ci: 8 passed, 0 failed

The derivative's bench with coverage and mutants takes 14.5 minutes, since
each pass of its runs takes 142 s, 134 s of them in ``oversize``, and the
base part's bench, new in CI with this release, another 7.

Earlier releases beside release 2.0
-----------------------------------

Once the derivative's limits file was locked, ``signoff lock`` was run in a
worktree of each earlier release (``git worktree add --detach
../longridge-1.x COMMIT`` beside the main checkout), first as the commit has
it and then with ``signoff/longridge_dptx_uhd.limits.toml`` copied in. Each
failed without the copy and passed with it (review row 33)::

   == release 1.1 (cdb939b), without the copy:
   fail files: 1 of 12 locked files are missing or changed: signoff/longridge_dptx_uhd.limits.toml
   LOCK FAIL
   == with the copy:
   pass files: 0 of 12 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Releases 1.2 (ce4962e) and 1.3 (a5f9f4b) gave the same lines. Only the lock
check was run in these worktrees.

Release 1.3
-----------

Release 1.3 adds ``CTRL`` bit 2, ``FULL_UPDATE``, in metal alone on the spare
cells of release 1.2 (``runs/eco13.rst``). Its figures were recorded by run
signoff-9: ``signoff run signoff/longridge_dptx_13.toml --record`` on six
threads, on the changed layout as commit 4da53fa builds it, took 75
minutes beside the timed simulation and other runs, and gave:

::

   PASS  frozen       14 of 14 items passed, 176 s
   PASS  slack        48 of 48 items passed, 346 s
   PASS  equiv        6 of 6 items passed, 1501 s
   PASS  power        5 of 5 items passed, 1628 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 1906 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_lane_bits_per_lclk=16 bench_px_ready_low_cycles=0 bench_workload_from_ns=5299
     bench_workload_to_ns=22455 synth_cells=35006 die_area_um2=26516 core_area_um2=25812
     cell_area_um2=7945.4 wire_length_um=5.0102e+05 power_mw=57.981 period_ns=0.8
     setup_slack_ns=0.051148 hold_slack_ns=0.009393 timed_endpoints=56840 exceptions=16
     excepted_endpoints=147 max_delays_ns=3.4
   SIGNOFF PASS longridge_dptx_13: 30 passed; not applicable: antenna, rebuilt, levels, record

From the same checkout, ``signoff run signoff/longridge_dptx.toml --only
design,bench`` (release 1.2's configuration, ``design.json`` and
``build/src/tb``) passed on ``rtl/``: 14 of 14 design items and 18 of 18
bench items (design review, row 26). Release 1.3's bench fails its ``regs``
and ``sendall`` runs on ``rtl/``, which has no bit 2, and passes all twelve
with the patched RTL.

The release run, release-1.3, is ``make -j 8 signoff SIGNOFF_ARGS=--release
THREADS=6`` in a clean clone of commit a5f9f4b with an empty build folder
and an empty HOME. It synthesized release 1.2's RTL and laid it out (its DEF
hashed as recorded, 06f4f5f7...), made the change in metal (eco13.def hashed
as run signoff-9's, aa54d6c1...), wrote release 1.3's GDS and views,
synthesized the patched RTL, and ran the ``signoff`` command on release 1.3's
configuration with its release bars beside every own check of the same
layout, in 60 minutes in all. The closing lines of that make run:

::

   PASS  frozen       14 of 14 items passed, 180 s
   PASS  slack        48 of 48 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 1727 s
   PASS  drc          3 of 3 items passed, 2129 s
   PASS  gatesim      24 of 24 items passed, 2352 s
   PASS  mutants      2 of 2 items passed, 2356 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 975 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_lane_bits_per_lclk=16 bench_px_ready_low_cycles=0 bench_workload_from_ns=5299
     bench_workload_to_ns=22455 synth_cells=35006 die_area_um2=26516 core_area_um2=25812
     cell_area_um2=7945.4 wire_length_um=5.0102e+05 power_mw=57.981 period_ns=0.8
     setup_slack_ns=0.051148 hold_slack_ns=0.009393 timed_endpoints=56840 exceptions=16
     excepted_endpoints=147 max_delays_ns=3.4
   SIGNOFF PASS longridge_dptx_13: 31 passed; not applicable: antenna, rebuilt, levels
   command: 0
   check-release12: 0
   eqcheck13-synth: 0
   eqcheck13-routed: 0
   own-checks13: 0
   check-lef13: 0
   views-timing13: 0
   gls13: 0
   check-spares13: 0
   check-floorplan13: 0
   test-ring-ready13: 0
   every part passed

``report.json`` of the run holds ``"release": true``. The parts' logs give:
release 1.2's DEF equal to its record; both netlists EQUIVALENT to the
patched RTL (the routed one with the spare under the register's name);
the own checks passed (V1 corners 0 pairs, hold buffers 2.96%); the
abstract's check with 0 misses and its 1,499 pins equal to release 1.2's;
2,900 model checks of 1,490 ports at each corner, none optimistic by more
than 1 ps; twelve timed runs passing (``regs`` 433 s at SS, the longest);
the spare check with 15 used and 465 left (1.05%); the floorplan check with
chain 8 at 908 flops and 0 misses; and the ``ring_ready`` mutant caught at
SS and FF on ``ERR`` bit 1 with the design passing.

In this run the top make and the views' sub-make both merged release 1.3's
GDS at once. The file that stayed equals in size a merge made separately from
the same DEF and differs from it only in date stamps, and sign-off's DRC
and LVS passed on it.

``make ci`` (through ``.ci/run``) ran alone on a clean clone of commit
f0070b3, whose CI steps are those of the release commit, with an empty
HOME. It passed all eight steps in 17 minutes 8 seconds, under the target
of about 20. Its bench step, now on 14 of the 15 cores, took 12 min 24 s
against 20 minutes on four threads for release 1.2:

::

   PASS model-ref (1 s)
   PASS bench (744 s)
   PASS synth (13 s)
   PASS place (24 s)
   PASS eqcheck (10 s)
   PASS early (200 s)
   PASS floorplan (11 s)
   PASS synth13 (25 s)
   ci: 8 passed, 0 failed

Release 1.2
-----------

Release 1.2 gates the SRAM and pacing FIFO clocks, and was synthesized and
laid out anew with spare cells (``runs/power.rst``). Its figures were
recorded by run signoff-8: ``signoff run signoff/longridge_dptx.toml
--record`` on eight threads, on the layout of commit aa70a8a, took 45
minutes and gave:

::

   PASS  frozen       2 of 2 items passed, 136 s
   PASS  slack        48 of 48 items passed
   PASS  power        5 of 5 items passed
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 914 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_lane_bits_per_lclk=16 bench_px_ready_low_cycles=0 bench_workload_from_ns=5299
     bench_workload_to_ns=22455 synth_cells=34972 die_area_um2=26516 core_area_um2=25812
     cell_area_um2=7945.4 wire_length_um=5.006e+05 power_mw=57.979 period_ns=0.8
     setup_slack_ns=0.051139 hold_slack_ns=0.009393 timed_endpoints=56836 exceptions=16
     excepted_endpoints=147 max_delays_ns=3.4
   SIGNOFF PASS longridge_dptx: 30 passed; not applicable: antenna, rebuilt, levels, record

A make of the timed simulation, started beside the run, found the layout stamps changed
(the layout had been built with an absolute build path) and rebuilt the
layout while the run read it. The rebuilt netlist and extraction are byte for
byte those of the first build, every one of the run's 38 input files hashes
as recorded, and no check failed, but some of its reads fell in that window.
The release run below rebuilds the same layout (its DEF hashes equal) from a
clean checkout.

Two layouts came before it. Run signoff-6 (commit 4913827) passed sign-off
with 540 spare cells, which the spare check then found to be 1.25% of the
smaller netlist, and the timed runs at SS failed on that layout, because
the forwarded clocks left with a high phase 8 to 10 ps longer than their low
phase, more than the bench's 1% (``runs/README.rst``). Commits 7bc4869 and
aa70a8a cut the islands to 16 cells and chose the forwarded clocks' buffer
cell for duty.

The release run, release-1.2, is ``make -j 8 signoff SIGNOFF_ARGS=--release
THREADS=6`` in a clean clone of commit ce4962e with an empty build folder
and an empty HOME. It synthesized the RTL, rebuilt release 1.1's floorplan
from commit cdb939b, laid the block out (its DEF hashes equal those of run
signoff-8), wrote the GDS and views, and ran the ``signoff`` command with
its release bars beside every own check of the same layout, in 57 minutes
in all. The closing lines of that make run:

::

   PASS  frozen       2 of 2 items passed, 149 s
   PASS  slack        48 of 48 items passed, 317 s
   PASS  drc          3 of 3 items passed, 2056 s
   PASS  gatesim      24 of 24 items passed, 2236 s
   PASS  mutants      2 of 2 items passed, 2269 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 872 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_lane_bits_per_lclk=16 bench_px_ready_low_cycles=0 bench_workload_from_ns=5299
     bench_workload_to_ns=22455 synth_cells=34972 die_area_um2=26516 core_area_um2=25812
     cell_area_um2=7945.4 wire_length_um=5.006e+05 power_mw=57.979 period_ns=0.8
     setup_slack_ns=0.051139 hold_slack_ns=0.009393 timed_endpoints=56836 exceptions=16
     excepted_endpoints=147 max_delays_ns=3.4
   SIGNOFF PASS longridge_dptx: 31 passed; not applicable: antenna, rebuilt, levels
   command: 0
   own-checks: 0
   check-lef: 0
   views-timing: 0
   eqcheck-synth: 0
   eqcheck-routed: 0
   gls: 0
   check-spares: 0
   every part passed

``report.json`` of the run holds ``"release": true``. The parts' logs give:
own checks passed (clock tree, SLVT 3.8%, hold buffers 2.96%, utilization,
clock slew 60.7 ps at worst, gate enables 173.0 ps, scan shift of 3,450
bits, four-state reset, V1 corners); the abstract's check with 0 misses;
2,900 model checks of 1,490 ports at each corner, none optimistic by more
than 1 ps; both netlists EQUIVALENT; ten timed runs passing; and the spare
check passing at 1.09%.

Two earlier release runs did not count. The first (commit 552038d) ran the
sign-off command alone, because the parts matched only a pattern rule,
which make skips for phony targets. The second (commit 2813ed4) failed
three parts when their makes wrote the same stamp file at once. Commits
2813ed4, 4540f6d and ce4962e fix both, and the counted run above is the
third.

``make ci`` (through ``.ci/run``) ran alone on a clean clone of commit
225a2c2, whose CI steps are those of ce4962e, with an empty HOME, after the
release run had ended. It passed all seven steps in 23 minutes 52 seconds,
against a target of about 20:

::

   PASS model-ref (1 s)
   PASS bench (1203 s)
   PASS synth (16 s)
   PASS place (27 s)
   PASS eqcheck (11 s)
   PASS early (166 s)
   PASS floorplan (9 s)
   ci: 7 passed, 0 failed

The bench step (the sign-off command's bench, coverage and mutant checks on
four threads) takes 20 of those minutes. Running that step on more threads
would likely bring CI under 20 minutes, but it was not tried.

Release 1.1
-----------

Release 1.1 adds ``ERR`` bit 4 as an ECO on the layout of release 1.0
(``runs/eco.rst``). Its figures were recorded by run signoff-4: in the
working tree of commit a2e2ebf, whose release 1.0 layout is byte for byte
that of signoff-3, ``signoff run signoff/longridge_dptx_eco.toml --record``
on four threads took 73 minutes beside other runs and gave:

::

   PASS  frozen       7 of 7 items passed, 221 s
   PASS  slack        48 of 48 items passed, 1864 s
   PASS  drc          3 of 3 items passed, 3360 s
   PASS  mutants      2 of 2 items passed, 3569 s
   PASS  gatesim      24 of 24 items passed, 3669 s
   PASS  faults       10 of 10 items passed, 1625 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_lane_bits_per_lclk=16 bench_px_ready_low_cycles=0 bench_workload_from_ns=5299
     bench_workload_to_ns=22455 synth_cells=46986 die_area_um2=28161 core_area_um2=27434
     cell_area_um2=8616.5 wire_length_um=5.4896e+05 power_mw=98.466 period_ns=0.8
     setup_slack_ns=0.059723 hold_slack_ns=0.006276 timed_endpoints=56036 exceptions=16
     excepted_endpoints=147 max_delays_ns=3.4
   SIGNOFF PASS longridge_dptx-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks of the same layout passed in that tree: the clock tree,
SLVT share, hold buffers, utilization, clock slew, scan shift (3,450 bits
through 16 chains), four-state reset and V1 corners, the timed simulation
(six runs pass, 994 s) and the layout comparison. The abstract's check, the
model comparison (2,900 checks of 1,490 ports at each corner, none
optimistic by more than 1 ps) and the equivalence of the ECO's netlist ran
on the layout of commit 5699934, which differs only in the names of 22 new
cells and nets; the release run repeats them. A first pass of the own checks failed the clock-tree check on an
extraction file that an interrupted run of the same check was writing; it
passed when run again alone.

The release run, signoff-5, is ``make signoff SIGNOFF_ARGS=--release`` in a
clean clone of commit cdb939b with an empty build folder and an empty HOME.
It rebuilt release 1.0 to its routed layout in 7 minutes, byte for byte the
layout of signoff-3, applied the ECO (byte for byte the layout of
signoff-4), wrote the GDS and views, and ran the ``signoff`` command with
its release bars (83 minutes of the sign-off command on four threads):

::

   PASS  frozen       7 of 7 items passed, 244 s
   PASS  slack        48 of 48 items passed, 1869 s
   PASS  drc          3 of 3 items passed, 3390 s
   PASS  mutants      2 of 2 items passed, 3553 s
   PASS  gatesim      24 of 24 items passed, 3598 s
   PASS  faults       10 of 10 items passed, 1281 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_lane_bits_per_lclk=16 bench_px_ready_low_cycles=0 bench_workload_from_ns=5299
     bench_workload_to_ns=22455 synth_cells=46986 die_area_um2=28161 core_area_um2=27434
     cell_area_um2=8616.5 wire_length_um=5.4896e+05 power_mw=98.466 period_ns=0.8
     setup_slack_ns=0.059723 hold_slack_ns=0.006276 timed_endpoints=56036 exceptions=16
     excepted_endpoints=147 max_delays_ns=3.4
   SIGNOFF PASS longridge_dptx-eco: 31 passed; not applicable: antenna, rebuilt, levels

``report.json`` of the run holds ``"release": true``. The own checks of the
same clone and layout were started by hand beside the sign-off command, so
that they would end within the session, in the order that ``make signoff``
runs them afterwards; all passed:

::

   own checks passed
   pass abstract build/eco/pnr/views/longridge_dptx.lef: 1497 signal pins, 70 M9 supply straps, 0 misses
   pass SS: 2900 checks of 1490 ports, none optimistic by more than 1.0 ps
   pass TT: 2900 checks of 1490 ports, none optimistic by more than 1.0 ps
   pass FF: 2900 checks of 1490 ports, none optimistic by more than 1.0 ps
   [eqcheck] Verdict: EQUIVALENT (exit 0)
   regs SS: PASS, 326 s        regs FF: PASS, 319 s
   reset_lrst SS: PASS, 64 s   reset_lrst FF: PASS, 72 s
   workload SS: PASS, 121 s    workload FF: PASS, 109 s
   PASS: every change outside the local units is explained

The second pass of those checks inside ``make signoff`` had not ended when
the session closed, so this record rests on the first. ``make ci`` passed on
a clean clone of commit 49b76cc, whose CI steps are those of cdb939b, in 24
minutes beside two other runs (bench 1,175 s, against 794 s alone for
release 1.0); it was not timed alone.

Release 1.0
-----------

Release 1.0 is commit 1dbe2ee. In a clean clone of it, with an empty build
folder and an empty HOME, ``make signoff SIGNOFF_ARGS=--release`` rebuilt the
block from RTL to GDS with its views, and ran the ``signoff`` command with
its release bars, the project's own checks and the abstract's check (run
signoff-3, 59 minutes on four threads). The routed DEF equals that of
signoff-2 byte for byte, so the layout is the one that run recorded.

The report's closing lines:

::

   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_lane_bits_per_lclk=16 bench_px_ready_low_cycles=0 bench_workload_from_ns=5299
     bench_workload_to_ns=22455 synth_cells=46923 die_area_um2=28161 core_area_um2=27434
     cell_area_um2=8611.9 wire_length_um=5.4745e+05 power_mw=98.457 period_ns=0.8
     setup_slack_ns=0.059564 hold_slack_ns=0.006276 timed_endpoints=56008 exceptions=16
     excepted_endpoints=147 max_delays_ns=3.4
   SIGNOFF PASS longridge_dptx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` of the run holds ``"release": true`` and an empty list of
checks not run. The own checks followed:

::

   V1 corners: 216980 cuts, 0 pairs under 30 nm
   own checks passed
   pass abstract build/pnr/views/longridge_dptx.lef: 1497 signal pins, 70 M9 supply straps, 0 misses

``make ci`` (``.ci/run``) passed on a clean clone of the same commit in
16 minutes 42 seconds:

::

   PASS model-ref (0 s)
   PASS bench (794 s)
   PASS synth (12 s)
   PASS place (21 s)
   PASS eqcheck (10 s)
   PASS early (156 s)
   PASS floorplan (9 s)
   ci: 7 passed, 0 failed

The divider's run input from lclk flops
---------------------------------------

Commit e01c821 takes ``h_rst_n`` into the hclk divider's run input through
a two-flop lclk synchronizer that acts once ``lrst_sync_n`` has been low at
three lclk edges (``runs/gls_uhd.rst``), which changes synthesis and every
layout stage of both levels.

The derivative at 1.5 GHz was laid out anew on e01c821 (run layout-39-b,
DEF sha256 181964f0..., the same at a4f91e2 and, in run repro-39, at
553a574). Run signoff-18, ``make -j 6 signoff SIGNOFF_ARGS=--record
THREADS=8 LEVEL=longridge_dptx_uhd_1500`` on a4f91e2 in a build of its own,
beside the base part's layout runs, took 134 minutes::

   PASS  slack        48 of 48 items passed, 229 s
   PASS  frozen       4 of 4 items passed, 259 s
   PASS  crossings    8 of 8 items passed, 1359 s
   PASS  clocks       16 of 16 items passed, 1972 s
   PASS  bench        18 of 18 items passed, 3741 s
   PASS  power        5 of 5 items passed, 3874 s
   FAIL  ir           1 of 2 items passed, 3957 s
           fail drop/VSS: 3.3734 % (at most 3), 23.6 mV at u_tracker/u_store/g_sig[3].u_sig/hold13984 (179.631, 1.62)
   PASS  drc          3 of 3 items passed, 4408 s
   PASS  gatesim      24 of 24 items passed, 4891 s
   PASS  mutants      2 of 2 items passed, 4921 s
   PASS  faults       8 of 8 items passed, 2547 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL longridge_dptx_uhd_1500 (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, levels, record

with setup +7.4 ps at SS (a store read, an estimate), hold +8.9 ps at FF,
the reset bound from ``lrst_n`` +27.1 ps and power 63.61 mW. Every own-check
part passed but ``test-ring-ready``, whose script refused the netlist before
any run; with the script of commit e9a4a36 it caught the mutant at SS and FF
on a copy of the same build folder (run ring-39). The timed simulation
passed all twelve runs, and so did the ``FULL_UPDATE`` mutant's test.

The VSS drop lies at the east end of the VSS rail at y = 1.62 um in the
channel between store SRAMs 2 and 3. Sign-off's voltage table shows the
rail's last stack, at x = 175.0 um, at 10.3 mV, and the drop rising along
the 4.9 um of rail beyond it to 23.6 mV under 15 hold and clock cells; the
rail at y = 2.16 um, with 9 cells on the same stretch, reaches 0.8 mV.
The ECO stage of commit 086fb65 clears that end of the rail's two rows of
cells (16 moved, DEF sha256 df1d77c9...). Run ir-39, ``signoff run
signoff/longridge_dptx_uhd_1500.toml --only slack,electrical,power,ir -j 4``
on that layout in a build of its own, gave::

   PASS  electrical   13 of 13 items passed, 258 s
   PASS  slack        48 of 48 items passed, 259 s
   PASS  power        5 of 5 items passed, 1332 s
   PASS  ir           2 of 2 items passed, 1427 s
   SIGNOFF PARTIAL longridge_dptx_uhd_1500 (not signed off): 4 passed; not run: ...

with VSS at 2.20% (15.4 mV at ``clkbuf_leaf_246__0193_``, 177.2 um along
the same rail), VDD at 1.93%, setup +7.4 ps and hold +8.9 ps as before,
and 63.61 mW. Run signoff-20 then laid
every own-check part of ``make signoff`` over that layout (``make -j 3
signoff-part-... LEVEL=longridge_dptx_uhd_1500 THREADS=8``), and all twelve
passed, the timed simulation and both mutant tests among them; the sign-off
command beside them (``signoff run signoff/longridge_dptx_uhd_1500.toml -j 4
--record``) had passed 25 checks, the IR check among them (VSS as in
ir-39), none failing, when this record was written, and had not ended;
drc, gatesim, mutants, faults and the record were still to come.

The base part in its compact outline was laid out anew on e01c821 and
given the ECO stage's choice of the divider's output inverter on 553a574
(run layout-39-c, DEF sha256 c9ae06d4..., which 086fb65 rebuilds byte for
byte in run repro-39b). Run signoff-19 on e9a4a36 ran the eleven own-check
parts by make and the sign-off command on its own at four jobs
(``signoff run signoff/longridge_dptx_compact.toml -j 4 --record``), beside
signoff-18 and the derivative's later runs, in 176 minutes::

   PASS  frozen       2 of 2 items passed, 144 s
   PASS  slack        48 of 48 items passed, 2314 s
   PASS  power        5 of 5 items passed, 4364 s
   PASS  crossings    8 of 8 items passed, 4369 s
   PASS  clocks       16 of 16 items passed, 4722 s
   PASS  ir           2 of 2 items passed, 6494 s
   PASS  bench        18 of 18 items passed, 6546 s
   PASS  drc          3 of 3 items passed, 7168 s
   PASS  gatesim      24 of 24 items passed, 7231 s
   PASS  mutants      2 of 2 items passed, 7413 s
   PASS  faults       10 of 10 items passed, 3118 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS longridge_dptx_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

with setup +28.7 ps at SS (a store read, an estimate), hold +1.6 ps at FF
(into a staging SRAM's write data), power 57.82 mW and IR drop 1.94%, and
all eleven own-check parts passed, the timed simulation's twelve runs and
the new ``divider-run`` and ``divider-stop`` checks among them. No
``--release`` run was made of this layout; release 1.5 (commit da83e8a)
stays the released base part.

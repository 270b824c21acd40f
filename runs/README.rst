Runs
====

One row for each run that reached a stage, newest last. Slacks are the worst
at SS (0.63 V, 100 C) in ``func`` unless the row says otherwise. Hold at
placement is before any clock tree, with ideal clocks. Overflow counts the
global router's gcell edges over the adjusted capacity. Area is standard-cell
area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-d4-d8-d12
     - 8c4222e
     - synthesis
     - +16 (estimate, d12)
     - 0
     - n/a
     - n/a
     - n/a
     - 6,881 (d12, before scan)
     - synthesis.rst
   * - place-1
     - 525c926
     - placement
     - -42 (lclk)
     - not recorded
     - -9 (fclk), -32 (reset synchronizer, shift)
     - 177 edges, all with free tracks
     - n/a
     - about 8,540 (57.4% utilization)
     - placement.rst
   * - place-2
     - 93a530e
     - placement
     - +37 (lclk)
     - 0
     - -9 (fclk)
     - 182 edges, all with free tracks
     - n/a
     - 8,321
     - placement.rst
   * - route-1
     - 918d0e6
     - GDS, sign-off signoff-0
     - +90
     - 0
     - +10 (FF)
     - 0
     - 0 router, 3 deck (V1.S.3)
     - 8,784
     - signoff.rst
   * - route-2, ECO
     - 14691c4
     - GDS, sign-off signoff-1
     - +78
     - 0
     - +10 (FF)
     - 0
     - 0 router, 1 deck (V1.S.3)
     - 9,040
     - signoff.rst
   * - ir-1
     - cb3bbda
     - ECO, GDS; sign-off ``ir``, ``drc``, ``grid``, ``routing`` alone
     - +90 (flow)
     - 0
     - +10.6 (FF, flow)
     - 0
     - 0 router, 0 deck (60 windows), 0 V1 corner pairs
     - not recorded
     - ir_drop.rst, drc_v1.rst
   * - signoff-ir-1
     - cb3bbda
     - whole sign-off on the layout of ir-1
     - +93
     - 0
     - +9.6
     - 0
     - 0
     - 8,927
     - signoff.rst
   * - cts-base
     - cb3bbda
     - ECO (the layout of ir-1 rebuilt for the hold study)
     - +78 (flow)
     - 0
     - +10.1 (FF, flow)
     - 0
     - 0 router
     - not recorded
     - hold_buffers.rst
   * - cts-sclk
     - 83d1b79
     - ECO; sign-off ``slack``, ``clocks``, ``electrical`` alone
     - +59.6
     - 0
     - +6.3 (FF)
     - 0
     - 0 router
     - not recorded
     - hold_buffers.rst, clock_slew.rst
   * - route-3, ECO
     - 5bb2c05
     - GDS and views, sign-off signoff-2 (clean clone)
     - +59.6
     - 0
     - +6.3 (FF)
     - 0
     - 0 router, 0 deck (60 windows), 0 V1 corner pairs
     - 8,612
     - signoff.rst
   * - release 1.0
     - 1dbe2ee
     - GDS and views, sign-off signoff-3 with ``--release`` (clean clone)
     - +59.6
     - 0
     - +6.3 (FF)
     - 0
     - 0 router, 0 deck (60 windows), 0 V1 corner pairs
     - 8,612
     - release.rst
   * - models-1
     - eae90e6
     - views of the release 1.0 layout, model comparison at SS, TT and FF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,612
     - views.rst
   * - eco-1
     - 5699934
     - ECO of ERR bit 4 on the release 1.0 layout; sign-off without the
       bench and the decks
     - +59.7
     - 0
     - +6.3 (FF)
     - 0
     - 0 router, 0 V1 corner pairs
     - 8,617
     - eco.rst
   * - signoff-4
     - a2e2ebf
     - the same ECO with plain names; whole sign-off with ``--record``
     - +59.7
     - 0
     - +6.3 (FF)
     - 0
     - 0 router, 0 deck (60 windows), 0 V1 corner pairs
     - 8,617
     - release.rst
   * - release 1.1 (signoff-5)
     - cdb939b
     - both releases from a clean clone, sign-off with ``--release``
     - +59.7
     - 0
     - +6.3 (FF)
     - 0
     - 0 router, 0 deck (60 windows), 0 V1 corner pairs
     - 8,617
     - release.rst
   * - synth-1.2
     - aa3d179
     - synthesis of the gated RTL, ``PACE_DEPTH`` 12, 34,972 cells
     - 0 (estimate)
     -
     -
     -
     -
     - 13,227 (synthesis)
     - synthesis.rst
   * - tree-trial-1
     - aa3d179 with flow edits
     - clock tree with the gates hung on the leaves' input nets after the
       tree, gates sized up to ICGx5; lclk 204 to 351 ps, skew 147 ps
     - +4.7
     - 0
     - +2.8
     -
     -
     - 8,015
     - power.rst
   * - tree-trial-2
     - aa3d179 with flow edits
     - as trial 1, late gates lifted a level a round; lclk up to 591 ps,
       stopped
     - -61.9
     - -227
     - -334.9
     -
     -
     - 8,348
     - power.rst
   * - layout-1.2a
     - ddda0ba
     - routed and ECO, gates as sinks of the tree builder; lclk 244 to
       291 ps, skew 47 ps (SS, extracted)
     - +10.4 (flow)
     - 0
     - +1.5 (flow, shift FF)
     - 0 (placement: 1,005 edges, all with free tracks)
     - 0 router
     - 7,838
     - power.rst
   * - so-try (layout-1.2a)
     - 4913827
     - sign-off's timing and layout groups only: 14 checks pass, power
       57.39 mW, IR 1.43%
     - +19.6
     - 0
     - +5.1 (FF)
     - 0
     - 0 router
     - 7,838
     - power.rst
   * - signoff-6 (layout-1.2a)
     - 4913827
     - whole sign-off with ``--record``: SIGNOFF PASS, 30 checks, power
       57.39 mW; the spare check then failed its share (540 spares, 1.25%)
     - +19.6
     - 0
     - +5.1 (FF, shift)
     - 0
     - 0 router, deck and LVS clean
     - 7,838
     - power.rst
   * - gls-1.2a
     - 4913827
     - timed simulation: FF and the scan shift pass; ``regs``,
       ``reset_lrst``, ``workload`` and ``linkloss`` fail at SS on the
       forwarded clocks' high phase (0.808 and 0.810 ns, 1% allowed); no
       glitch, no violation at a gate or SRAM
     -
     -
     -
     -
     -
     -
     - release.rst
   * - signoff-8 (layout-1.2c)
     - aa70a8a
     - whole sign-off with ``--record`` on the layout with 16-cell spare
       islands and the forwarded clock buffers chosen for duty: SIGNOFF PASS,
       30 checks, power 57.98 mW; own checks, views, both equivalence runs
       and the timed simulation (10 of 10) pass on the same layout
     - +51.1
     - 0
     - +9.4 (FF)
     - 0
     - 0 router, deck and LVS clean
     - 7,945
     - release.rst
   * - release 1.2 (release-1.2)
     - ce4962e
     - clean clone, ``make -j 8 signoff SIGNOFF_ARGS=--release``: SIGNOFF PASS
       with the release bars (31 checks) and every own check passing, 57 min
     - +51.1
     - 0
     - +9.4 (FF)
     - 0
     - 0 router, deck and LVS clean, 0 V1 corner pairs
     - 7,945
     - release.rst
   * - ci-1.2
     - 225a2c2
     - ``make ci`` alone on a clean clone: 7 of 7 steps pass, 23 min 52 s
       (bench step 20 min)
     -
     -
     -
     -
     -
     -
     - release.rst
   * - eco13-1
     - 72ff7cd (first form)
     - release 1.3's change in metal on release 1.2's routed layout, read bit
       ORed at the read data flop through its hold buffer, all layers open
     - -32.1 (changed paths, ``r_data[2]``)
     - not recorded
     - +24.5 (changed paths, FF)
     - n/a
     - 0 router
     - 7,945
     - eco13.rst
   * - eco13-2
     - 72ff7cd (first form)
     - the same with the detailed router held to M2 to M5: stopped after
       18 min with 8,159 faults
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,159 router
     - 7,945
     - eco13.rst
   * - eco13-3
     - 72ff7cd (first form)
     - global routes held to M2 to M5, router free; CTRL decode from the
       OR4 55 um away
     - +32.5 (changed paths, ``r_data[2]``)
     - not recorded
     - +24.6 (changed paths, FF)
     - n/a
     - 0 router
     - 7,945
     - eco13.rst
   * - eco13-4
     - 72ff7cd
     - kept: decode from the read multiplexer's own terms; 15 spares, 35 nets,
       M1 to M5 and V1 to V4 changed
     - +137.9 (changed paths, ``r_data[2]``)
     - not recorded
     - +25.5 (changed paths, FF)
     - n/a
     - 0 router, 0 V1 corner pairs
     - 7,945
     - eco13.rst
   * - so13-try
     - 72ff7cd
     - ``--only frozen,routing,electrical,slack,clocks`` on eco13-4's layout:
       all five pass
     - +51.1
     - 0
     - +9.4 (FF)
     - n/a
     - 0 router
     - 7,945
     - eco13.rst
   * - gls13-a
     - fd3a348 (before the timed bench's lrst_n bound)
     - timed simulation of the ECO netlist, 12 runs: 11 pass, ``regs`` at SS
       fails on the timed bench's lrst_n count (2 pxclk edges from the port
       where the design's budget is 3)
     -
     -
     -
     -
     -
     -
     - eco13.rst
   * - signoff-9
     - 4da53fa
     - ``signoff run`` of release 1.3's configuration with ``--record`` on
       the changed layout: SIGNOFF PASS, 30 checks, frozen against release
       1.2, 7 of 7 faults caught; wrote ``runs/signoff.csv``
     - +51.1
     - 0
     - +9.4 (FF)
     - 0
     - 0 router, deck and LVS clean
     - 7,945
     - eco13.rst
   * - gls13-b
     - fd3a348
     - timed simulation of the ECO netlist with the timed bench's lrst_n
       bound: 12 of 12 runs pass, 30 min; then the ring_ready mutant caught
       at SS and FF on the same SDF
     -
     -
     -
     -
     -
     -
     - eco13.rst
   * - ci-1.3
     - f0070b3
     - ``make ci`` alone on a clean clone: 8 of 8 steps pass, 17 min 8 s
       (bench step 12 min 24 s on 14 cores)
     -
     -
     -
     -
     -
     -
     - release.rst
   * - release 1.3 (release-1.3)
     - a5f9f4b
     - clean clone, ``make -j 8 signoff SIGNOFF_ARGS=--release``: release
       1.2 rebuilt to its recorded DEF, the change made (signoff-9's DEF),
       SIGNOFF PASS with the release bars (31 checks) and all eleven parts
       passing, 60 min
     - +51.1
     - 0
     - +9.4 (FF)
     - 0
     - 0 router, deck and LVS clean, 0 V1 corner pairs
     - 7,945
     - release.rst
   * - synth-uhd-1
     - 3bb4ae6
     - synthesis of the derivative and of the base part (release 2.0 RTL): 35,615 and 34,572 cells
     - +2 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 6,147 (derivative, before scan)
     - placement_uhd.rst
   * - uhd-place-1
     - uncommitted, before 3bb4ae6
     - placement: store stages left west of the 2x2 block
     - -469
     - not recorded
     - n/a
     - 15% of the die over, up to 157%
     - n/a
     - not recorded
     - placement_uhd.rst
   * - uhd-place-2 to -9
     - uncommitted, before 3bb4ae6 and 849d6c3
     - placement trials: store unit fenced in the channel, registered selects and controls, port buffers, channel 14 um, fabric pins over 100 um
     - -145 to +23
     - not recorded
     - n/a
     - 412 to 2,412 edges, all with free tracks
     - n/a
     - not recorded
     - placement_uhd.rst
   * - uhd-place-10
     - 849d6c3
     - placement with cells of repair joining the store's fence
     - +68
     - 0
     - n/a
     - 452 edges, all with free tracks
     - n/a
     - 7,675
     - placement_uhd.rst
   * - uhd-route-1
     - uncommitted, before 849d6c3
     - global route after the tree: hold buffers of the SRAM write data legalized west of the SRAMs, 550 nets crossing them; routing stopped
     - +57 (tree)
     - 0
     - +10
     - 4,344 edges, all with free tracks
     - not run
     - 8,033
     - placement_uhd.rst
   * - uhd-pass-1
     - uncommitted, before 849d6c3
     - first pass to GDS; sign-off's layout checks (20 of 22 groups pass; frozen could not read release 1.1's floorplan, goals need the bench)
     - +82.8
     - 0
     - +8.5 (FF)
     - 0
     - 0 router, deck and LVS clean
     - 8,179
     - placement_uhd.rst
   * - bench-uhd-1
     - 3bb4ae6
     - sign-off's bench of both parts: 12 of 12 runs each; 142 s (derivative) and 64 s (base) for all runs on an idle machine; faults 8 of 8 caught
     -
     -
     -
     -
     -
     -
     - bench_uhd.rst
   * - lock-1.x
     - cdb939b, ce4962e, a5f9f4b
     - ``signoff lock`` in worktrees of releases 1.1, 1.2 and 1.3: fails without the derivative's limits file, passes with it
     -
     -
     -
     -
     -
     -
     - release.rst
   * - signoff-10
     - 2b1e7df (layout), 185a15b (record)
     - ``signoff run signoff/longridge_dptx_uhd.toml --record`` on the derivative's first routed layout (DEF sha256 6bbd1214...): 29 checks passed, the frozen check failed on a start it could not link (fixed in 67334a9, then passed alone); power 58.46 mW, IR 1.98%
     - +48.3
     - 0
     - +8.7 (FF)
     - 0
     - 0 router, deck and LVS clean
     - 8,154
     - release.rst
   * - own-uhd-1
     - 849d6c3 (layout)
     - own checks on the same layout: skew, insertion, clock slew, SLVT, hold buffers, utilization, gate enables, scan shift (3,568 bits), four-state reset, V1 corners; spares and floorplan checks; eqcheck of the synthesized and routed netlists: all pass
     -
     -
     -
     -
     - 0 V1 corner pairs
     -
     - README.rst
   * - gls-uhd-1
     - 849d6c3 (layout)
     - timed simulation: 12 of 12 runs at SS and FF, 36 min; ring_ready mutant caught at SS and FF; FULL_UPDATE loaded at the rising hclk edge caught by regs, not by sendall
     -
     -
     -
     -
     -
     -
     - gls_uhd.rst
   * - views-uhd-1
     - 849d6c3 (layout)
     - views of the derivative: models within 1 ps at SS, TT and FF; abstract against the base part's pins; weaker drivers 1.74 ps optimistic at SS, traced to the held test controls
     -
     -
     -
     -
     -
     -
     - views_uhd.rst
   * - release-2.0-a
     - 185a15b
     - clean clone, ``make -j 8 signoff SIGNOFF_ARGS=--release``: signoff-10's DEF rebuilt, frozen check passed; the part test-full-update-rise stopped on a race with test-ring-ready over the SDF stamp; stopped at 40 min
     -
     -
     -
     -
     -
     -
     - release.rst
   * - release 2.0 (release-2.0)
     - 1d11b8f
     - clean clone, ``make -j 8 signoff SIGNOFF_ARGS=--release THREADS=8``: signoff-10's DEF rebuilt, SIGNOFF PASS with the release bars (31 checks) and all eleven parts passing, 66 min
     - +48.3
     - 0
     - +8.7 (FF)
     - 0
     - 0 router, deck and LVS clean, 0 V1 corner pairs
     - 8,154
     - release.rst
   * - ci-2.0
     - 1d11b8f
     - ``make ci`` alone on a clean clone: 8 of 8 steps pass, 25 min 32 s (derivative's bench step 14 min 31 s, base part's bench 7 min 1 s)
     -
     -
     -
     -
     -
     -
     - release.rst
   * - bench-1500
     - 3e6b272
     - ``signoff run signoff/longridge_dptx_uhd_1500.toml --only lock,design,bench -j 6``: the locked bench at lclk 0.666 ns (its logs), 18 of 18 items pass, 574 s
     -
     -
     -
     -
     -
     -
     -
   * - bench-base-2.1
     - 3e6b272
     - ``make bench-base``: the base part at 800 ps, design and bench pass, 8 min
     -
     -
     -
     -
     -
     -
     -
   * - place-1500-a
     - 3e6b272
     - placement at 666.7 ps with release 2.0's repair; lclk +5.4 ps at u_stagectl/ev_stage_err
     - +5.4
     - 0
     -
     -
     -
     -
     - placement_1500.rst
   * - place-1500-b
     - 70e2bcb (draft)
     - placement repair with 5% of lclk in hand; legalization took the gain back
     - +7.3
     - 0
     -
     -
     -
     -
     - placement_1500.rst
   * - place-1500-c
     - 70e2bcb
     - second repair after legalization; every clock over 5% of its period; SLVT 8.2% of placed cells
     - +55.2
     - 0
     -
     -
     -
     -
     - placement_1500.rst
   * - tree-1 to tree-16
     - 70e2bcb to 97ac9b4
     - sixteen runs to GDS designing the forwarded clocks, tree slews and the store fence's hold cells (4 to 7 min each); flow setup WNS +10 to +33 ps, hold +7 to +10 ps at FF
     - +10.1 (tree-16)
     - 0
     - +7.1 (FF)
     -
     - 0 router
     -
     - forward_1500.rst
   * - test-gls-release20
     - 1bad3a3
     - release 2.0's routed netlist in the timed bench at 666.7 ps: regs and workload fail at SS on setup windows (RS encoders, scramblers), as they must, 9 min
     -
     -
     -
     -
     -
     -
     -
   * - so14-timing
     - 40bda18
     - ``--only slack,clocks,electrical`` on tree-14: slack and electrical pass
     -
     -
     -
     -
     -
     -
     -
   * - release-2.1-a
     - 367473f
     - clean clone, ``--release --record`` together: the sign-off command refused them; parts ran on tree-14 and were stopped
     -
     -
     -
     -
     -
     -
     - release.rst
   * - signoff-11
     - 97ac9b4 (record in 48ab889)
     - ``make -j 8 signoff SIGNOFF_ARGS=--record THREADS=8``: SIGNOFF PASS (30 checks); every part passed but own-checks (``s_axi_hclk`` stretch +5.1/+5.2 ps); power 63.39 mW, IR 1.72%, 60 min
     - +7.7
     - 0
     - +6.2 (FF)
     - 0
     - 0 router, deck and LVS clean
     - 8,153.8
     - release.rst
   * - release 2.1 (release-2.1)
     - 48ab889
     - clean clone, ``make -j 8 signoff SIGNOFF_ARGS=--release THREADS=8``: signoff-11's DEF rebuilt, SIGNOFF PASS with the release bars (31 checks), eleven of twelve parts passing (own-checks: ``s_axi_hclk`` stretch +5.1/+5.2 ps), 71 min
     - +7.7
     - 0
     - +6.2 (FF)
     - 0
     - 0 router, deck and LVS clean
     - 8,153.8
     - release.rst
   * - ci-2.1
     - e273d08
     - ``make ci`` alone on a clean clone: 8 of 8 steps pass, 23 min 45 s (derivative's bench step 845 s, base part's bench 360 s, early check 135 s)
     -
     -
     -
     -
     -
     -
     - release.rst
   * - place-14-a
     - 71d2a23
     - placement of the compact outline (level ``longridge_dptx_compact``, 478 rows by 3,122 sites, 61.4%), ``make place THREADS=8``: pass mark met, worst region 69.9%, open rows 63.1%
     - +93.3 (lclk)
     - 0
     - n/a
     - 4,152 edges, all with free tracks
     - n/a
     - 7,673 (with taps, spares and port buffers)
     - placement_compact.rst
   * - signoff-12
     - aabf174
     - ``make -j 8 signoff SIGNOFF_ARGS=--record THREADS=8`` on the compact outline (DEF sha256 17f6401b...): SIGNOFF PASS (30 checks); power 57.70 mW, IR 1.82%; parts test-frozen-start (no frozen-start variable) and test-full-update-rise (the mutant planter stopped on a tie) failed and passed when run again after their fixes (79577f2, 6cfc76b), 47 min
     - +64.4
     - 0
     - +8.4 (FF)
     - 0
     - 0 router, deck and LVS clean
     - 7,915.8
     - release.rst
   * - release 1.4 (release-1.4)
     - 450fb9b
     - clean clone, ``make -j 8 signoff SIGNOFF_ARGS=--release THREADS=8``: signoff-12's DEF rebuilt, SIGNOFF PASS with the release bars (31 checks), all eleven parts passing, 48 min
     - +64.4
     - 0
     - +8.4 (FF)
     - 0
     - 0 router, deck and LVS clean
     - 7,915.8
     - release.rst
   * - ci-1.4
     - 450fb9b
     - ``make ci`` (``.ci/run``) alone on a clean clone with an empty HOME: 8 of 8 steps pass in two lanes, 12 min 38 s (level's bench 570 s; synthesis, placement, equivalence, early and floorplan checks 224 s, then the derivative's bench 534 s)
     -
     -
     -
     -
     -
     -
     - release.rst
   * - signoff-13
     - 130182f
     - clean clone, ``make -j 8 signoff LEVEL=longridge_dptx_uhd_1500 THREADS=8``: release 2.1's DEF rebuilt on the main line, SIGNOFF PASS (31 checks, record compared with signoff-11), eleven of twelve parts passing (own-checks: ``s_axi_hclk`` stretch +5.1/+5.2 ps), 74 min
     - +7.7
     - 0
     - +6.2 (FF)
     - 0
     - 0 router, deck and LVS clean
     - 8,153.8
     - release.rst
   * - signoff-compact-cut
     - 72f5944
     - compact outline, mended RTL and SRAM derate, ``make -j 6 signoff SIGNOFF_ARGS=--record THREADS=8``: the checks up to the SDC's and both equivalence runs passed (setup +46.7 ps at SS), then the machine's shutdown cut the run off; no record written
     - +46.7
     - 0
     - +7.7 (FF)
     - 0
     - 
     - 
     - sram_derate.rst
   * - signoff-1500-cut
     - c2b9adc
     - derivative at 1.5 GHz, store gates one net up, the same make line with ``LEVEL=longridge_dptx_uhd_1500``: sign-off's checks up to slack passed (setup +4.0 ps at SS), the own checks missed ``s_axi_hclk``'s stretch (+6.3/+7.3 ps), then the shutdown cut the run off
     - +4.0
     - 0
     - +6.7 (FF)
     - 0
     - 
     - 
     - forward_1500.rst
   * - tree-17
     - 72f5944
     - derivative, ``make gds THREADS=8``: the forwarded clocks on the hclk root net (ECO stage's reading)
     - -1.0 (ECO stage)
     - 
     - +7.6 (FF)
     - 0
     - 0 router; 4 gate clock pins at 84.0 ps (80)
     - 
     - forward_1500.rst
   * - tree-18
     - bcb5e3c's tree stage, store gates one net up
     - derivative, ``make gds THREADS=8``: forwarded clocks at lower taps, stretch +4.1/+4.2 ps
     - +13.6 (ECO stage)
     - 
     - +9.4 (FF)
     - 0
     - 0 router; 4 gate clock pins at 102.2 ps (80)
     - 
     - forward_1500.rst
   * - tree-19
     - bcb5e3c
     - derivative, ``make gds THREADS=8``: stretch +4.1/+4.2 ps at the ECO stage
     - +15.8 (ECO stage)
     - 
     - +9.7 (FF)
     - 0
     - 0 router
     - 
     - forward_1500.rst
   * - signoff-14
     - bcb5e3c
     - compact outline, ``make -j 6 signoff SIGNOFF_ARGS=--record THREADS=8`` beside signoff-15: SIGNOFF PASS (30 checks), all eleven parts passing, 119 min
     - +32.0
     - 0
     - +9.7 (FF)
     - 0
     - 0 router, deck and LVS clean
     - 8,002.1
     - release.rst
   * - signoff-15
     - bcb5e3c
     - derivative at 1.5 GHz, the same make line with ``LEVEL=longridge_dptx_uhd_1500``: SIGNOFF PASS (30 checks), eleven of twelve parts passing (gls: ``reset_lrst`` at SS, 14 violations past the reset bound), 144 min
     - +16.9
     - 0
     - +9.0 (FF)
     - 0
     - 0 router, deck and LVS clean
     - 8,155.6
     - gls_uhd.rst
   * - lock-15
     - 450fb9b
     - the sign-off command's lock check alone in a worktree of release 1.4's commit as it stands: passed, no copy needed
     - 
     - 
     - 
     - 
     - 
     - 
     - README.rst
   * - release 1.5 (release-1.5)
     - da83e8a
     - clean clone, ``make -j 8 signoff SIGNOFF_ARGS=--release THREADS=8``: signoff-14's DEF rebuilt, SIGNOFF PASS with the release bars (31 checks), all eleven parts passing, 111 min beside ci-32
     - +32.0
     - 0
     - +9.7 (FF)
     - 0
     - 0 router, deck and LVS clean
     - 8,002.1
     - release.rst
   * - ci-32
     - 586e082
     - ``make ci`` (``.ci/run``) on a clean clone with an empty HOME, beside release-1.5: 8 of 8 steps pass in two lanes, 26 min 44 s (level's bench 1,410 s; synthesis, placement, equivalence, early and floorplan checks 253 s, then the derivative's bench 1,351 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - release.rst
   * - probe-37
     - 2ee9bf5's constraints on bcb5e3c's derivative layout
     - ``report_checks`` at SS on signoff-15's DEF and extraction with the split reset bounds: they fail, as that layout should
     - -164.0 (``lrst_n`` to ``u_l_rst``), -94.8 (``u_l_rst`` to ``u_rsenc3``)
     - 
     - 
     - 
     - 
     - 
     - gls_uhd.rst
   * - reset-1
     - 2ee9bf5
     - derivative, ``make gds THREADS=8``: new synthesis and layout under the reset bounds
     - +6.9 (ECO stage, ``pxrst_n`` to its synchronizer)
     - 
     - +9.8 (FF)
     - 0
     - 0 router
     - 
     - gls_uhd.rst
   * - gls-37
     - 2ee9bf5
     - reset-1's layout, ``make gls GLS_RUNS=reset_lrst:2 GLS_CORNERS=SS GLS_SCAN_RUNS=``: no violation on the link logic after the four assertions; 2 unexplained hold violations at ``u_clkrst/u_div/div_q``, 1.9 and 1.5 ns after ``lrst_n`` fell
     - 
     - 
     - 
     - 
     - 
     - 
     - gls_uhd.rst
   * - reset-2
     - 2ee9bf5
     - compact outline, ``make gds THREADS=8``: new synthesis and layout under the reset bounds
     - +14.2 (ECO stage, ``pxrst_n`` to its synchronizer)
     - 
     - +8.9 (FF)
     - 0
     - 0 router
     - 
     - release.rst
   * - signoff-17-a
     - 9bd498d
     - derivative, ``make -j 6 signoff SIGNOFF_ARGS=--record LEVEL=longridge_dptx_uhd_1500 THREADS=8`` beside signoff-16 on reset-1's layout: slack failed (removal in ``shift`` at ``u_l_rst``'s first flop, -2.5 ps at TT, -3.9 ps at FF); the sign-off command was killed for memory about 65 min in, after the bench and coverage had passed; timed simulation 9 of 12 (``regs``, ``reset_lrst``, ``sendall`` at SS, each on ``u_div/div_q``)
     - 
     - 
     - -3.9 (removal, ``shift``, FF)
     - 
     - 
     - 
     - gls_uhd.rst
   * - signoff-16
     - 2ee9bf5
     - compact outline, ``make -j 6 signoff SIGNOFF_ARGS=--record THREADS=8`` on reset-2's layout (DEF sha256 49dd8d57...): SIGNOFF PASS (30 checks), all eleven parts passing, 103 min
     - +26.2
     - 0
     - +4.6 (FF, ``shift``)
     - 0
     - 0 router, deck and LVS clean
     - 7,962.7
     - release.rst
   * - probe-div
     - 2ee9bf5
     - ``report_checks`` at SS with the timer's preset and clear arcs switched on, from ``u_lrst_sync`` through ``u_h_rst``'s clear to ``u_div/div_q``: derivative (reset-1) and compact (signoff-16)
     - -140.7 (derivative), -72.4 (compact)
     - 
     - 
     - 
     - 
     - 
     - gls_uhd.rst
   * - eco-removal-a
     - 75e32d6's parent with the ECO stage's hold figure taking removal
     - derivative ECO stage on reset-1's routed layout: the hold repair ran, added 2,186 hold buffers and left the removal at -2.7 ps; the route left 2 spacing violations; the change was taken back
     - 
     - 
     - -2.7 (removal, ``shift_FF``)
     - 
     - 2 router
     - 
     - gls_uhd.rst
   * - reset-3
     - 75e32d6
     - derivative ECO stage on reset-1's routed layout: a BUFx2 before each of ``u_l_rst``'s two reset pins; removal at ``shift_FF`` +9.2 ps; the stage reads the ``lrst_n`` bound at -7.6 ps, sign-off meets it
     - -7.6 (ECO stage, ``lrst_n`` to ``u_l_rst``)
     - 
     - +9.8 (FF)
     - 0
     - 0 router
     - 
     - gls_uhd.rst
   * - signoff-17
     - 75e32d6
     - derivative at 1.5 GHz, ``make -j 6 signoff SIGNOFF_ARGS=--record LEVEL=longridge_dptx_uhd_1500 THREADS=8`` on reset-3's layout (DEF sha256 0d5a1f11...): SIGNOFF PASS (30 checks), ten of twelve parts passing (gls: ``regs``, ``reset_lrst``, ``sendall`` at SS on ``u_div/div_q``; test-full-update-rise with them), about 130 min
     - +14.0
     - 0
     - +7.7 (FF, ``shift``, removal)
     - 0
     - 0 router, deck and LVS clean
     - 8,298.4
     - gls_uhd.rst
   * - ci-37
     - 75e32d6
     - ``make ci`` (``.ci/run``) on a clean clone with an empty HOME, alone: 8 of 8 steps pass in two lanes, 22 min 2 s (level's bench 1,098 s; synthesis, placement, equivalence, early and floorplan checks 232 s, then the derivative's bench 1,091 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - README.rst
   * - probe-39
     - 5f9319b
     - own check ``divider-run`` (the divider's run input with the timer's preset and clear arcs, ``func``) on the layouts of signoff-16 and signoff-17, before the mend: fails at SS, TT and FF on the launch from ``u_h_rst``'s output, and at SS on setup at the divider's D pin
     - -72.8 (base), -124.2 (derivative), at ``u_div/div_q``
     - 
     - 
     - 
     - 
     - 
     - gls_uhd.rst
   * - layout-39-a
     - e01c821
     - compact outline, ``make gds THREADS=8``: new synthesis and layout with the divider's run input from lclk flops (DEF of a4f91e2 the same); own clock-tree check: ``s_axi_hclk`` high phase +5.3 ps at FF against 5 (the ECO stage's best pair -3.6 at SS, +5.4 at FF)
     - +31.4 (ECO stage)
     - 
     - +15.3 (FF, ``shift``)
     - 0
     - 0 router
     - 
     - 
   * - layout-39-b
     - e01c821
     - derivative at 1.5 GHz, ``make gds LEVEL=longridge_dptx_uhd_1500 THREADS=8``: new synthesis and layout (DEF sha256 181964f0..., the same at a4f91e2); three removal buffers at ``u_px_rst`` and ``u_l_rst`` (``shift``)
     - +27.4 (ECO stage, ``lrst_n`` to ``u_l_rst``)
     - 
     - +11.3 (FF, ``shift``)
     - 0
     - 0 router
     - 
     - 
   * - eco-39-a
     - 553a574 (before commit)
     - compact ECO stage with the divider's output inverter in the forwarded clocks' choice (INVx13 chosen): the larger inverter kept its fixed place over the divider's buffer, and the router left two M1 shorts; the stage stopped
     - 
     - 
     - 
     - 
     - 2 router (short)
     - 
     - 
   * - layout-39-c
     - 553a574
     - compact ECO stage of layout-39-a again, the changed fixed cell legalized: divider output inverter INVx13, ``s_axi_hclk`` -4.0 / +4.1 ps and ``phy_hclk`` +0.4 / +2.2 ps at SS / FF (own clock-tree check -4.0 / +4.0 and -0.2 / +1.9); DEF sha256 c9ae06d4...
     - +31.4 (ECO stage)
     - 
     - +15.3 (FF, ``shift``); ``func`` +24.3 (FF)
     - 0
     - 0 router
     - 
     - 
   * - repro-39
     - 553a574
     - derivative, ``make eco LEVEL=longridge_dptx_uhd_1500 THREADS=8`` from an empty build folder: the DEF equals layout-39-b's byte for byte (sha256 181964f0...), since the level names no inverter cells
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff-18
     - a4f91e2
     - derivative at 1.5 GHz, ``make -j 6 signoff SIGNOFF_ARGS=--record LEVEL=longridge_dptx_uhd_1500 THREADS=8`` on layout-39-b (DEF sha256 181964f0...): SIGNOFF FAIL, 29 checks passed and ``ir`` failed (VSS 3.37% at the end of a rail between store SRAMs 2 and 3); eleven of twelve parts passed, the timed simulation's twelve runs among them; ``test-ring-ready`` failed in its script before any run; 134 min
     - +7.4
     - 0
     - +8.9 (FF)
     - 0
     - 0 router, deck and LVS clean
     - 8,190.4
     - gls_uhd.rst, release.rst
   * - ring-39
     - e9a4a36
     - ``make test-ring-ready LEVEL=longridge_dptx_uhd_1500 THREADS=4`` on a copy of signoff-18's build folder, with the mutant script that leaves a cell feeding scan inputs alone: the mutant caught at SS and FF, 2 min
     - 
     - 
     - 
     - 
     - 
     - 
     - gls_uhd.rst
   * - repro-39b
     - 086fb65
     - compact outline, ``make eco THREADS=8`` on a copy of layout-39-c's build folder, from the floorplan: the same DEF byte for byte (sha256 c9ae06d4...), the level naming no keep-out
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - own-cases-39
     - 086fb65
     - ``make test-own-checks THREADS=8`` on repro-39b's compact layout: every own check fails on its bad case for its reason, among them ``divider-run`` (an OR gate with ``u_h_rst``'s output put back before the divider, caught at FF by the launch rule alone) and ``divider-stop`` (the run input from the copy alone: hclk runs two edges late; from ``lrst_sync_n`` alone: ``h_rst_n`` never falls in a run that starts in reset)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ir-39
     - 086fb65
     - derivative, ``make gds LEVEL=longridge_dptx_uhd_1500 THREADS=8`` with the ECO keep-out (16 cells off the VSS rail's end; DEF sha256 df1d77c9...), then ``signoff run signoff/longridge_dptx_uhd_1500.toml --only slack,electrical,power,ir -j 4``: four checks pass, VSS 2.20% and VDD 1.93%, power 63.61 mW; SIGNOFF PARTIAL, not a whole run
     - +7.4
     - 0
     - +8.9 (FF)
     - 0
     - 0 router
     - 
     - release.rst
   * - ci-39-flow
     - e26762c
     - the flow lane of ``make ci`` on a clean clone, step by step with ``THREADS=4`` (``make ci-synth``, ``ci-place``, ``ci-eqcheck``, ``ci-early``, ``ci-floorplan``), beside the sign-off runs: all five pass (15, 59, 8, 163 and 15 s); the bench lanes were not run apart from sign-off's own bench, coverage and mutants checks in runs signoff-18 and signoff-19
     - 
     - 
     - 
     - 
     - 
     - 
     - README.rst
   * - signoff-19
     - e9a4a36
     - compact outline on layout-39-c (DEF sha256 c9ae06d4...): the eleven own-check parts by ``make -j 4 signoff-part-...  THREADS=8``, then beside them ``signoff run signoff/longridge_dptx_compact.toml -j 4 --record`` (the make's command at four jobs, for memory beside signoff-18): SIGNOFF PASS (30 checks), every part passing; the command took 176 min beside the derivative's runs
     - +28.7
     - 0
     - +1.6 (FF, into staging SRAM 1)
     - 0
     - 0 router, deck and LVS clean
     - 7,826.3
     - release.rst
   * - signoff-20
     - 086fb65
     - derivative on ir-39's layout (DEF sha256 df1d77c9...): the twelve own-check parts by ``make -j 3 signoff-part-... LEVEL=longridge_dptx_uhd_1500 THREADS=8``, all passing (the timed simulation's twelve runs, ``test-ring-ready`` and ``test-full-update-rise`` among them); beside them ``signoff run signoff/longridge_dptx_uhd_1500.toml -j 4 --record``, which had passed 25 checks, ``ir`` among them, none failing, and had not ended when this row was written (drc, gatesim, mutants, faults and the record still to come)
     - +7.4 (ir-39)
     - 
     - +8.9 (FF, ir-39)
     - 
     - 0 router
     - 
     - release.rst
   * - ci-39
     - 0f18b50
     - ``make ci`` (``.ci/run``) on a clean clone with an empty HOME, beside signoff-20's sign-off command: 8 of 8 steps pass in 24 min 16 s (level's bench 1,251 s; synthesis, placement, equivalence, early and floorplan checks 240 s, then the derivative's bench 1,216 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - README.rst
   * - probe-42
     - dcb9dce
     - the own clock-slew check with the vias counted (``scripts/cuts.tcl``) on signoff-19's compact layout (DEF sha256 c9ae06d4...): fails in ``func`` and ``shift`` at SS, ``clkbuf_3_2__f__0194_/A`` 81.3 ps and ``clkbuf_3_1__f__0194_/A`` 80.8 ps against 80; TT 75.7 ps and FF 74.6 ps pass
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_slew.rst
   * - probe-42-so
     - 705187d
     - ``signoff run signoff/longridge_dptx_compact.toml --only electrical -v`` on the same layout: PASS, 13 of 13 items, worst slew 295.7 ps on a data pin against Liberty's 320 ps; no item holds the clock pins to the constraints' 80 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_slew.rst
   * - layout-42-a
     - dcb9dce
     - both levels from the floorplan, cut resistances set in the router's sessions too, ECO clock-net aim 77 ps: the router read ``clkbuf_3_2__f__0194_/A`` at 74.0 ps and changed no driver; compact DEF c9ae06d4... and derivative DEF df1d77c9... as before
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_slew.rst
   * - signoff-21
     - dcb9dce
     - derivative on layout-42-a (DEF sha256 df1d77c9..., the layout of ir-39 and signoff-20): the twelve own-check parts by ``make -j 6 signoff-part-... LEVEL=longridge_dptx_uhd_1500 THREADS=8``, all passing, the own checks with the vias counted; beside them ``signoff run signoff/longridge_dptx_uhd_1500.toml -j 4 --record``, which had passed 25 checks, none failing, ``ir`` among them, and had not ended when this row was written (drc, gatesim, mutants, faults and the record still to come)
     - 
     - 
     - 
     - 
     - 0 router
     - 
     - README.rst
   * - xv-42
     - d13d3fd
     - the router's extraction against the open extractor on signoff-19's compact layout, ``clkbuf_3_2__f__0194_/A`` at SS with the vias: router 74.0 ps (its engines main and f48ff27f; 73.9 with e6c046fa, 164eeb49, 79f63564), open extractor 81.3 ps (72.9 without the vias); the net's capacitance 28.4 fF against 29.9 fF
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_slew.rst
   * - layout-42-b
     - d13d3fd
     - compact from the floorplan, ECO clock-net aim 70 ps: ``clkbuf_2_0__f__0194_`` ``BUFx16f_ASAP7_75t_L`` to ``BUFx24_ASAP7_75t_SL``, DEF sha256 e3a656f1...; own clock-slew check 71.5 ps at SS (``func`` and ``shift``), 68.3 TT, 68.4 FF; ``--only slack,electrical,clocks`` passes (setup +28.6, hold +1.6 at FF); the own clock-tree check with the vias reads ``s_axi_hclk``'s high phase at -1.7 / +5.1 ps (SS / FF), over its limit; the sign-off run begun on it was stopped
     - +28.6
     - 
     - +1.6 (FF)
     - 
     - 0 router
     - 
     - clock_slew.rst
   * - layout-42-c
     - 9b1df40
     - ECO stage by hand on layout-42-b's filled layout, the forwarded clocks chosen in the open timer with the vias, aim 75 ps, no cut resistances in the router's sessions: the router read 74.0 ps and changed no driver; ``s_axi_hclk`` chose ``INVx6_ASAP7_75t_SL`` and ``INVx2_ASAP7_75t_L``, -3.8 / +4.9 ps before routing; derivative DEF df1d77c9... unchanged
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_slew.rst
   * - fe-42
     - 9b1df40
     - the forwarded clocks' method on layout-42-c's ECO start: with the ports' generated clocks taken off, hclk's arrival gives the generated clocks' figures, 202.47 ps and +5.46 ps (``phy_hclk``), 209.80 ps and +6.67 ps (``s_axi_hclk``) at FF; a swap of a cell without throwing the delays away left a generated clock's arrival unchanged
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_slew.rst
   * - fe-42-r
     - 9b1df40
     - 264 further pairs for ``s_axi_hclk`` with regular-Vt inverters and buffers, on the same start with the divider inverter ``INVx13_ASAP7_75t_SL``: none under +4.9 ps at FF within the rise bound and the 70-ps slew aim
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_slew.rst
   * - layout-42-d
     - 9b1df40
     - ECO stage by hand, the clock-net step before the forwarded clocks' choice, aim 70 ps: the same driver swap, but the driver moved in legalization and the net came out at 87.3 ps at SS; ``s_axi_hclk`` -2.1 / +5.4 ps in the own clock-tree check; derivative DEF df1d77c9... unchanged
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_slew.rst
   * - layout-42-e
     - 80c9772
     - ECO stage by hand, the clock-net step after the repairs again, the forwarded clocks chosen in the open timer: DEF sha256 33a018c0...; own clock-slew check 71.5 ps at SS; own clock-tree check ``s_axi_hclk`` -2.4 / +5.0 ps and ``phy_hclk`` +2.7 / +3.4 ps, crossing skew 67.8 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - clock_slew.rst
   * - signoff-22
     - 80c9772
     - compact outline on layout-42-e (DEF sha256 33a018c0...), rebuilt by ``make gds views THREADS=8`` in a worktree of the commit: the eleven own-check parts by ``make -j 4 signoff-part-... THREADS=8``, all passing (the timed simulation's twelve runs, ``test-ring-ready`` and ``test-full-update-rise`` among them), the own checks with the vias counted; beside them ``signoff run signoff/longridge_dptx_compact.toml -j 4 --record``, stopped after 40 minutes with 8 checks passed and none failed, to leave the machine to signoff-21
     - 
     - 
     - 
     - 
     - 
     - 
     - README.rst
   * - repro-42
     - 80c9772
     - the derivative's ECO stage by hand on signoff-21's filled layout with the commit's ECO script: DEF sha256 df1d77c9..., the same byte for byte
     - 
     - 
     - 
     - 
     - 
     - 
     - README.rst
   * - so-42-e
     - 80c9772
     - ``signoff run signoff/longridge_dptx_compact.toml --only slack,electrical,clocks -v`` on layout-42-e: slack, electrical and clocks pass (SIGNOFF PARTIAL, as with ``--only``); setup +28.6 ps at SS (store SRAM 0's read), hold +1.6 ps at FF (into staging SRAM 1's write data), worst slew 295.7 ps on a data pin
     - +28.6
     - 
     - +1.6 (FF)
     - 
     - 
     - 
     - README.rst

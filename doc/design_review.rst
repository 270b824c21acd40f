Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each finding
below has a failing case, and the specification carries its fix. Rows 1 to 11
come from the review of the plan, and rows 12 to 15 from a second review of
the specification. Row 16 was found while writing the bench, and rows 17
and 18 while answering the bench's mutant survivors. Rows 19 and 20 come from working cases through
the change of release 1.1, which adds ``ERR`` bit 4 (PHY lost) at the
request of the SoC's firmware, which otherwise has to poll ``STATUS`` to
learn that the PHY dropped its PLL lock or a lane. Rows 21 to 25 come from a
review of the plan of release 1.2 (clock gating for power, a new
implementation and spare cells), and rows 26 to 29 from a review of the plan
of release 1.3 (``CTRL`` bit 2, ``FULL_UPDATE``, made in metal alone on the
spare cells of release 1.2). Rows 30 to 33 come from a review of the plan of
release 2.0, the UHD derivative ``longridge_dptx_uhd`` with a store of
16,384 signatures in four 256x256 SRAMs, laid out anew. Rows 34 to 37 come
from a review of the plan of release 2.1, the derivative's 1.5 GHz speed
grade on release 2.0's outline and pins. Rows 38 to 42 come from a review
of the plan of release 1.4, the base part laid out again in a smaller outline
at 1.25 GHz. The bench runs are named as in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A changed segment whose CRC-16 matches the old one is skipped, and the
       store keeps the new CRC, so the strip stays wrong for good. At
       2560x1600 a full-screen change of 8,000 segments has an 11.5% chance
       of one.
     - serious
     - Rotating refresh: segment s is sent in frame f when s mod N = f mod N
       (``REFRESH``, 64 after reset), so a stale segment lasts at most N
       frames.
     - Bench run ``collision``: a changed segment with an equal CRC reaches
       the line within N frames.
   * - 2
     - The store powers up random and has no valid bits, so the first frame
       has an 11.5% chance of a false match. A segment whose CRC was written
       and whose rows were then lost to ``lrst_n`` or a PLL loss is skipped for
       good.
     - serious
     - Send-all, armed by reset release, PLL or lane loss, ``CTRL.SENDALL``
       and an oversize frame, sends one whole frame while writing the
       signatures.
     - Bench runs ``sendall`` (random store at start), ``reset_lrst`` and
       ``linkloss`` (reset and PLL loss in mid-frame), each checked for a
       complete next frame.
   * - 3
     - The slot handshake spans two resets. ``pxrst_n`` alone clears the
       toggles while lclk still reads slot 0, so ingest overwrites it and the
       next handover is missed. ``lrst_n`` alone forgets both slots and
       ``px_ready`` stays low.
     - serious
     - Each reset is synchronized into the other domain and resets both
       halves. The tracker drops slots until a frame start and arms
       send-all. The handshake is model-checked before its RTL.
     - The slot handshake model (specification, Protocol models). Bench runs
       ``reset_pxrst``,
       ``reset_lrst`` and ``reset_min`` (each reset in every cycle of a
       handover, and both together).
   * - 4
     - Ready and valid outputs keep their values through a synchronous
       reset while hclk is stopped, so the master completes a write at the
       first edge after release that the slave drops, and waits for BVALID
       forever. The pixel port takes a beat at the edge where ingest resets.
     - serious
     - Every ready and valid output and ``irq`` is forced low by its domain's
       synchronized reset from assertion until release.
     - Bench runs ``reset_lrst``, ``reset_pxrst`` and ``reset_frst``, each
       with the reset in mid-transfer and an access in the first cycle after
       release.
   * - 5
     - The AXI port is timed on hclk, which reached no north pin, and hclk's
       phase against lclk is set at each reset. A master that divides lclk
       itself is in the wrong phase after about half of all resets and misses
       by about 600 ps.
     - serious
     - hclk is forwarded north as ``s_axi_hclk`` and the AXI budgets count
       against it. lclk logic takes the phase from the divider's output. The
       register port works only while lclk runs.
     - Sign-off ``slack`` and ``sdc`` on the AXI ports in ``func``. Bench run
       ``reset_lrst`` with a release at each lclk phase.
   * - 6
     - The 84-um store in a 146-um die covers the fabric band, and over it only
       M6 runs west to east. 545 wires need 34.9 um of M6 at every track,
       more than a 30-um band, and stage C had no rows at the east pins.
     - serious
     - Over the store the bus uses M6 alone, spread over about 50 um. Stage C
       stands at the store's west face and drives the east pins, which use M6
       over about 70 um.
     - CI flow through global placement with no overflow over the store.
       Sign-off ``routing`` and ``slack`` on ``fab_out_*``. Bench run
       ``fabric``.
   * - 7
     - With fclk's mux at the lclk entry in the south, fclk makes a 336-um
       detour, which costs 60 to 115 ps of insertion at SS and spreads the
       port registers.
     - moderate
     - The pxclk and fclk muxes stand at their own clock pins, and the fclk
       tree balances stages A and C within 30 ps of its mean.
     - Sign-off ``clocks`` at every corner. The project's skew and insertion
       report by domain.
   * - 8
     - At two tracks a pin, a 30-um band holds 546 pin slots on M4 and M6
       for 545 west fabric pins, one spare. M4 alone holds 312.
     - minor
     - The west fabric pins use M4 and M6 over at least 36 um (656 slots).
     - The project's floorplan check of pin sides and layers.
   * - 9
     - At ``PACE_DEPTH`` 4 a header needs four blocks resident and an entry
       freed only after its eighth word, so a one-cycle framer bubble
       underflowed the line.
     - moderate
     - The serializer holds the block it sends in its own register, which
       frees the entry at the first word. An underflow sends an idle group
       and sets a sticky error.
     - Bench run ``bubbles``: framer bubbles at the group header at the
       chosen depth.
   * - 10
     - The plan allowed a few percent of pixel back-pressure on a full update
       at 600 MHz, where depth 8 and the fill rule leave at least four free
       rows, so there should be none.
     - minor
     - Fill rows only when a header would lack blocks. A sustained full
       update at 600 MHz runs without ``px_ready`` falling.
     - Bench run ``workload`` counts ``px_ready`` low cycles in the steady
       state.
   * - 11
     - A frame of more than 8,192 segments (a lost frame start) wraps the
       index, so segment 8,192 is compared with segment 0's signature and
       can be skipped.
     - minor
     - Segments past 8,191 are sent without signatures, set ``ERR`` bit 2 and
       arm send-all.
     - Bench run ``oversize``. pxclk runs at 0.25 ns while the 8,192
       skipped segments go by, which only shortens the run: at 600 MHz the
       run passes the same checks in about 25 s instead of 12 s. The fast
       clock shows nothing about timing.
   * - 12
     - Send-all is spent on a frame sent while the PLL or a lane is down, so
       the sink misses it and stale segments stay.
     - serious
     - Send-all stays armed while the PLL or any lane is down, and clears only
       after a complete send-all frame with the link up throughout.
     - Bench run ``linkloss``.
   * - 13
     - Asserting ``lrst_n`` cuts an hclk pulse short, and stops the clock that
       the hclk reset needs.
     - serious
     - The divider is held through a ``dptx_sync2``, so it stops only at an
       lclk edge and pulses keep their width. Its run input comes from lclk
       flops alone: ``h_rst_n``, which falls through an asynchronous clear,
       reaches it through a second ``dptx_sync2`` that acts only once
       ``lrst_sync_n`` has been low at three lclk edges. The hclk logic is
       reset after the divider restarts and before the lclk logic is
       released.
     - Bench run ``reset_lrst``; own checks ``divider-run`` (the run input
       timed with the timer's preset and clear arcs, ``func`` at SS, TT and
       FF) and ``divider-stop`` (the stop at the lclk edge after
       ``lrst_sync_n`` falls, and the start of a simulation that begins in
       reset), each failing on its bad cases in ``make test-own-checks``;
       the timed runs of the routed netlist.
   * - 14
     - A frame start that lands in the middle of a slot never realigns, and a
       frame that isn't a multiple of 128 beats shifts every later frame.
     - serious
     - ``px_sof`` starts a slot at row 0 and ``px_eof`` closes one. The beat
       count goes with the slot, the line pads with zeros, and the CRC covers
       the real beats.
     - Bench run ``reset_pxrst``, and a short frame in ``workload`` or
       ``bubbles``.
   * - 15
     - A reset assertion enters running domains unsynchronized and can catch
       their flops in mid-cycle.
     - serious
     - Cross-domain resets pass a ``dptx_sync2`` on both edges, and
       ``px_ready`` falls first.
     - Bench runs ``reset_pxrst`` and ``reset_lrst``. Sign-off
       ``crossings``.
   * - 16
     - Send-all after a reset writes the signatures of its own frame's
       segments only. A later frame with more segments compares the extra
       ones with store rows never written since power-up, so a changed
       segment there is skipped once in 65,536, as in row 2.
     - serious
     - A high-water mark counts the segment indices written since the last
       reset of either domain. A segment at or above it is sent whatever its
       CRC and written, and the mark moves past it.
     - Bench run ``sendall``: after a reset, a frame with more segments than
       any before it sends each of the extra segments.
   * - 17
     - A fault that lets ``ring_ready`` change at a rising hclk edge starts
       the staging reader at ``LINK_EN``, ahead of the writer, in silicon.
       Simulation without delays hides it, because hclk comes from the
       divider flop and the gearbox takes the new value of an lclk register
       at the shared edge (mutant ``ring_ready inverted`` survives).
     - serious
     - ``ring_ready`` changes only at falling hclk edges. No bench check:
       the mutant changes no output port in any run, and the only stimulus
       that shows it is an ``lrst_n`` pulse shorter than one lclk cycle
       just after ``LINK_EN``, far below the reset's minimum length, where
       the block's behaviour is not specified. An assertion on
       ``ring_ready`` itself would catch it, but the bench stays at the
       ports, as sign-off's bench rules ask.
     - Not covered by the bench. ``make test-ring-ready`` plants the mutant
       in the routed netlist and runs ``workload`` with the layout's SDF: it
       fails on ``ERR`` bit 1 at SS and FF and passes without the mutant
       (testbench, What the bench can't see; row 29).
   * - 18
     - Two slots that close within one lclk cycle reach the link side of
       the handshake at the same edge, and a fault in the slot order then
       sends them swapped (mutant ``expect_slot inverted``). At 600 MHz two
       closes are more than two lclk cycles apart, so no run at a legal
       pxclk can show it.
     - minor
     - The link side takes the slots in the order 0, 1, 0, 1 (specification,
       Unit boundaries), whatever the ratio of the clocks.
     - Bench run ``oversize``: pairs of one-beat frames with pxclk at
       0.25 ns, faster than lclk. This shows the slot order at any clock
       ratio, not timing, which sign-off checks at 600 MHz.
   * - 19
     - A PHY input that is low when ``lrst_n`` is released, or when
       ``LINK_EN`` is written, would read as a fall if the last value of
       ``STATUS`` started at 1 or at X, and would raise ``irq`` on a link
       that never ran.
     - serious
     - The last value of ``STATUS`` bits 0 to 4 is cleared by the reset,
       and a fall counts only while ``STATUS`` bit 7 reads 1 (specification,
       Registers).
     - Bench runs ``linkloss`` and ``regs`` (PHY falls while running and
       while held, levels low from reset on and at ``LINK_EN``); the ``regs``
       run also in the timed simulation of the routed netlist at SS and FF.
   * - 20
     - Software clears ``ERR`` bit 4 in the same cycle as a new fall of
       another PHY status bit. If the clear won, that loss would go
       unreported.
     - moderate
     - A set wins over a clear in the same cycle, as for bits 0 to 3
       (specification, Requests that meet).
     - Bench run ``linkloss``: a clear written in the cycle of a fall.
   * - 21
     - The power was split as 20 mW of SRAMs and 78 mW of cells. The SRAM
       views charge their clock pins on every edge, enabled or not, so the
       ten macros draw most of the block's power, and gating flops alone
       could not reach 85 mW while the store's idle clock pins stay ungated.
     - serious
     - The power is taken apart by component, unit, domain and SRAM first,
       and every SRAM clock is gated by its access enable in its wrapper
       (specification, Clock gating). How much of the saving rests on the
       views' clock-pin energy is stated. The power target is a goal of the
       release's sign-off configuration.
     - ``runs/power.rst``, before and after, by SRAM; sign-off's power
       figure against its goal of 85 mW.
   * - 22
     - lclk had 44.7 ps left under its 350-ps insertion limit, and a gate
       takes 54 to 89 ps at SS, so a gate above the tree would push every
       lclk sink past the limit and break the clock transition on gates of
       ten flops.
     - serious
     - Gates stand at the level of the leaf buffers and are sized for their
       load, and the insertion is budgeted level by level on a trial tree
       before the plan is fixed (specification, Clock gating). Skew and
       insertion are measured at register and SRAM clock pins, and the
       transition at every pin of the tree, gate pins included.
     - The trial trees in ``runs/power.rst`` and the project's clock tree and
       clock slew checks on the final layout.
   * - 23
     - The gates remove about 6,300 feedback multiplexers, so in the outline
       of release 1.1 the utilization would start at about 49%, under the
       floorplan's 52 +- 1.5%, and the cell count falls well under the
       planned 50,000.
     - serious
     - The outline is derived again from the gated netlist with its spares
       at 52% and about 1.3 to 1, keeping the pin order of release 1.1
       (specification, Outline). The planned size is corrected to about
       35,000 cells, with ``PACE_DEPTH`` at 12 and no padding.
     - The floorplan check; sign-off's frozen check of ports and pin order
       against release 1.1's floorplan; ``runs/synthesis.rst``.
   * - 24
     - A spare flop with a tied clock is an unclocked register, and its data
       pin an unconstrained endpoint, which the constraint check rejects
       from the first placement on.
     - serious
     - Each spare flop's clock is on the lclk net before the tree is built,
       with its data and scan enable tied and its output open, off the
       chains (specification, Spare cells).
     - CI's early check and sign-off's constraint check on the layout with
       spares; ``make check-spares``.
   * - 25
     - In release 1.1 the own checks ran one after another after the
       sign-off command, so the release record rested on a separate run of
       them started by hand.
     - serious
     - The own checks, views, equivalence and timed simulation depend only on
       the layout, and ``make signoff`` runs them as parts beside the sign-off
       command under ``make -j``.
     - The release run of 1.2 from a clean checkout (``runs/release.rst``).
   * - 26
     - The plan patched the new bench checks into ``build/src/tb``, the copy
       that ``design.json``, release 1.2's sign-off configuration, CI's bench
       step and the timed simulation read. Release 1.2's configuration would
       then run the new checks on ``rtl/``, which has no bit 2, and fail, and
       the copy would follow whichever build ran last.
     - serious
     - Release 1.3 has its own design description (``eco/design.json``) and
       its own patched copies of the RTL and the bench, side by side under
       ``build/eco13/src``. ``design.json`` and ``build/src/tb`` stay release
       1.2's.
     - From one checkout, ``--only design,bench`` of release 1.2's
       configuration passes on ``rtl/``, and release 1.3's runs the new checks
       (``runs/eco13.rst``).
   * - 27
     - The plan loaded the new lclk flop at lclk edges that are rising hclk
       edges, while the read data register on hclk reads it. In zero-delay
       simulation hclk comes from the divider flop, so a read accepted at the
       write's edge would return the new bit 2 in the bench and the gate
       simulation and the old one in silicon.
     - serious
     - The flop changes only at an lclk edge that is a falling hclk edge, and
       is loaded while the write response is pending, when the write's
       address, data and strobe are held (specification, Register interface
       to the lclk units).
     - ``regs``: a read of ``CTRL`` at each edge from one before to two after
       the edge where ``s_axi_bvalid`` rises, in the RTL bench, sign-off's
       gate simulation and the timed simulation of the ECO netlist.
   * - 28
     - The spare flop nearest the register unit (island c5_r4) is the only
       flop in the north-east corner. Using it leaves that corner about 34 um
       from any spare flop, past the 30 um that ``make check-spares`` holds.
     - serious
     - Spares are chosen for reach as well as distance: the flop of c5_r3,
       which stands beside that of c5_r2, and no kind's last cell in a corner.
       ``make check-spares13`` lists the used spares and judges those left.
     - ``make check-spares13`` on the ECO layout inside the release run (worst
       reach 28.0 um), and its bad case ``make test-check-spares13``.
   * - 29
     - A timed simulation of a netlist synthesized from the mutated RTL
       can't catch ``ring_ready inverted``: it has no tree and no
       parasitics, and without a tree hclk reaches every sink after lclk,
       which is the very race that hides the mutant.
     - serious
     - The test plants the mutant as an edit of the routed netlist around
       ``ring_ready``'s flop and reuses that layout's SDF.
     - ``make test-ring-ready``: the mutant fails and the design passes, at SS
       and FF (testbench, What the bench can't see).

   * - 30
     - The bench can't hold a 16,384-segment frame in its short runs. A
       send-all frame of that size takes 16,384 x 213 ns = 3.5 ms at
       600 MHz, past the 3-ms watchdog of ``oversize`` and the 0.2 ms of
       every other run, and frames of 3840x2160 in several runs would take
       the twelve runs from about 14 s to over 90 s, against sign-off's
       40 s for all of them, with mutants and coverage repeating them in CI.
     - serious
     - Every large-frame check of the derivative goes into ``oversize``: a
       16,384-segment send-all frame, a 3840x2160 frame with a few changed
       segments, then the oversize frame. Its watchdog grows with the store
       as a time bound. Every other run keeps its short frames and its
       0.2-ms watchdog.
     - The derivative's ``--only design,bench`` with the runs' time, and
       ``make ci`` timed alone.
   * - 31
     - ``oversize`` in the timed simulation would drive pxclk at 0.25 ns, so
       every gated pxclk pin would see 125-ps pulses, under the glitch
       monitor's 130 ps, and pxclk paths signed off at 1.667 ns would be
       checked at 0.25 ns with SS delays. Its 4 ms would also take hours a
       corner.
     - serious
     - The timed runs stay those of release 1.3 (``regs``, ``reset_lrst``,
       ``workload``, ``linkloss``, ``sendall`` and the scan shift). The
       oversize compare has no timing of its own, and the RTL and gate-level
       runs cover it.
     - The derivative's ``make gls`` inside the release run.
   * - 32
     - Four SRAMs side by side with the store stage at their west face make
       every store net (1,024 read, 256 write, about 40 address and enable)
       cross SRAM 0 on M6, the one free horizontal layer over a macro:
       about 1,865 wires with the fabric bus against some 900 usable tracks.
     - serious
     - The SRAMs form a 2x2 block of mirrored pairs with both pin channels in
       one column, and the store's wide stages are a unit of their own
       (``dptx_sigstore``) fenced into that column. Cells that repair and
       the tree builder add for it join its fence. The channel's width comes
       from its pin count and a trial route, and the M6 budget over the
       store is stated (specification, Derivative floorplan).
     - Trial placement and global route of the derivative: congestion map,
       overflow and the layout picture (run record of the trial placement).
   * - 33
     - Sign-off compares every locked file, so once the derivative's limits
       file is locked, ``make signoff`` in a worktree of release 1.1, 1.2 or
       1.3 fails its lock check, not only one of 1.3.
     - serious
     - A worktree of any earlier release gets a copy of the derivative's
       limits file, which its own configuration does not read. The README
       gives that step for each release.
     - ``signoff lock`` in worktrees of releases 1.1, 1.2 and 1.3, with and
       without the copy (run record of the derivative).
   * - 34
     - Sign-off runs the bench at the design description's first clock and
       wants the power run at the constraints' period within 1%. With the
       1.25 GHz description the workload runs at 800 ps against constraints
       at 666.7 ps, 20% off, so the power check fails and the bench passes
       at the wrong period.
     - serious
     - Each grade has its own design description, and the 1.5 GHz
       configuration names ``design_uhd_1500.json`` with lclk at 0.6667 ns.
     - ``signoff run`` of the 1.5 GHz configuration with ``--only
       design,bench`` (its run logs give lclk at 0.666 ns) and its power
       check in the release run.
   * - 35
     - Synthesis and the layout flow read the constraints without sign-off's
       mode variables, and the own checks carry 800 ps as a literal, so the
       layout would be built for 1.25 GHz and the timed runs, mutant tests,
       views and power record would judge it at 1.25 GHz and pass.
     - serious
     - The grade is the make variable ``GRADE``. The constraints read lclk's
       period from the environment, which the make and the configuration's
       mode variable set, and stop if it is missing. Every own check takes
       the period from the make (specification, Speed grades).
     - Placement and sign-off reports at 666.7 ps (run record of the
       placement at 1.5 GHz), the timed runs' and views' logs, and the timed
       runs at the new periods failing on release 2.0's routed netlist
       (``make test-gls-release20``).
   * - 36
     - The tree stage picks each forwarded clock's buffer by the stretch
       against a fixed 800 ps. At 666.7 ps that picks the buffer with the
       most stretch, and the bench's 1% (6.7 ps) fails.
     - serious
     - The choice reads the clock's waveform, and the forwarded path is
       designed for at most 5 ps of stretch at SS and FF: a tap on the hclk
       tree and a pair of buffers or inverters (specification, Forwarded
       clocks).
     - The tree stage's log, the clock tree report of the own checks at SS
       and FF (bad case ``tests/cases/forward_late.tcl``), and the timed
       runs at SS and FF.
   * - 37
     - The timed bench takes each forwarded clock's rise within half an lclk
       period, 333 ps at 1.5 GHz. Release 2.0's late rises at SS were about
       321 and 330 ps, so a few ps of tree growth fail the timed runs while
       the 420-ps hclk insertion target still passes.
     - serious
     - The rise at each forwarded pin is bounded at half of lclk's period
       less 23 ps (310.4 ps) at SS, stated in the specification, and the
       tree stage aims 10 ps under it.
     - The clock tree report of the own checks, which gives both pins, and
       the timed runs at SS.
   * - 38
     - The first cut puts 13,424 um2 of cells and SRAM in a core of about
       21,300 um2, 63%. The utilization and floorplan checks hold the base
       part to 52.0% within 1.5 points, so CI's floorplan step and the own
       checks fail, and no die under the goal can reach 52% by the project's
       measure.
     - serious
     - The starting utilization is the level's own figure, stated in the
       specification (61.4% on the main line's first synthesis), and the
       checks hold each level to its own figure. The base part's outline of
       release 1.2 and the derivative keep 52%. The measure is unchanged
       (specification, Compact floorplan).
     - The floorplan check (``make check-floorplan``) and the utilization
       check of the own checks on the compact level, each seen to fail on
       the other level's figure (``make test-check-floorplan``, ``make
       test-own-checks``).
   * - 39
     - After the macros and their halos, about 7,100 um2 of routed cells
       would stand on about 8,600 um2 of rows outside the fabric band (83%).
       The pacing FIFO doesn't fit south of the band, and the draft's die had
       42 um2 of headroom under its goal.
     - serious
     - Die goal at most 23,000 um2 with a first cut of 22,406 um2. The
       fabric-stage fences are sized to their cells and the rest of the band
       is placement area. The specification gives a budget by region and a
       pass mark for the trial placement: no region over 75% after repair,
       the open rows under 70%, no global-route overflow without free
       tracks, and 5% of each clock's period in hand.
     - Trial placement and global route, with densities by region (``make
       region-density``, bad case ``tests/cases/region_pile.sed``), the
       congestion map and the placed timing by class (run record of the
       compact placement). CI's floorplan step runs the density check.
   * - 40
     - The staging pair's lift (16.2 um) is one value for both parts. At the
       new height its halo reaches 0.35 um into the band, no rows are left
       between the pair and the band, and stage B's fence sits on the halo.
     - serious
     - The lift and the pair's place across the datapath column are settings
       of each part. The compact pair stands on the core's south edge with
       the gearbox beside it along the PHY pins, which leaves about 15 um of
       rows under the band. The derivative keeps 16.2 um.
     - The floorplan check with each part's value, and the trial placement
       picture.
   * - 41
     - A copy of the divider at each forwarded pin would keep the divider
       flop, carry sclk/2 in shift mode where the constraints declare sclk,
       need its own test mux, rise at 347 to 394 ps at SS against the
       377-ps bound, and take the PHY data off its shared clock path.
       Release 1.2's layouts showed 8 to 10 ps of stretch at SS before its
       cells were chosen.
     - serious
     - Both forwarded clocks stay on the hclk tree behind its test mux,
       tapped as high as the rise bound allows, with an LVT divider flop.
       hclk insertion and the crossing skew are read again.
     - The clock tree report (rise and stretch at SS and FF) on the
       extracted compact layout, and the timed runs at SS and FF.
   * - 42
     - The new limits file is not in the project, so ``signoff lock`` and CI
       fail on the main line, and in worktrees of releases 2.1, 2.0, 1.3,
       1.2 and 1.1 made with the README's steps, which gave no step for 2.1.
     - serious
     - The file was copied in unchanged before any other work landed. The
       README gives every release's worktree steps with each locked file
       that the release lacks, 2.1 included.
     - ``signoff lock`` on the main line and in each release worktree,
       before and after the copies (run record of the release worktrees).

The review also found sound: the macro area (7,210 um2), the cell table, the
north and south pin counts, the line arithmetic (8.42 lclk cycles a row, 261
against 267 a segment), the signature addressing and forwarding, SRAM timing
with the 10% derate, the RS and CRC loops at SS, the lclk and hclk edge
pairing, scan shift at 100 MHz and the hold buffer estimate.

The review of release 1.4 also had three moderate findings. A grid on M8
and M9 scaled to the outline would bring back the M8 straps that failed
static IR drop, so the grid keeps its pitches and M9-only straps, and
sign-off's IR drop check covers it. CI placed only the derivative, so it now
places the level of the release in work, with the derivative's flow in
``make signoff``, and CI was timed alone. The make chose settings,
configuration, pin table and spare list by the top module alone, so it now
selects the level, and the base part's outline of release 1.2 signs off
only at the commits of releases 1.2 and 1.3. Not taken: ``PACE_DEPTH`` 8,
since the release keeps release 1.3's function and burst figures, and a
utilization measured over the open rows alone, since that changes the
measure to fit a figure.

The bench run ``regs`` covers register access and the requests that meet on
one register, which no finding names.

longridge-dptx testbench
========================

The testbench ``longridge_dptx_tb`` drives every port of the block as its
neighbours would: a display engine on the pixel port, a CPU on the AXI4-Lite
port, the PHY on the status inputs and another block on the fabric bus. It
decodes the line from ``phy_tx_data`` and compares each segment, frame start
and frame end with what the pixel side sent, so it needs no reference
waveform. Each run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and a
message for each error. The same source runs in the simulator and in
Verilator, which the sign-off checks of the bench, coverage, mutants and
gate-level simulation use.

Parts
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Role
   * - ``longridge_dptx_tb``
     - Clocks, resets, the pixel source, the AXI master and the PHY status.
       A scoreboard decides for each slot whether the tracker must, may or
       must not send it, and matches the slots in order against the line.
       The run ends with the register checks (``STATUS``, ``ERR`` and the
       counters against what the line showed).
   * - ``dptx_line_rx``
     - Line receiver. Checks the sync headers, lane alignment and RS parity,
       descrambles the blocks and turns the rows into frame start, SU and
       frame end events with their beats.
   * - ``dptx_fab_check``
     - Fabric source and a cycle-exact model of the three stages, reset
       included. Data must be held while invalid.
   * - ``dptx_tb_pkg``
     - Line format constants and the CRC-16, RS and scrambler functions.

Every run also checks the package's functions against the reference
vectors in ``tests/cases``, which the reference model generates, so the
bench and the model can't drift apart unnoticed.

lclk takes its period from ``+period_ns`` (0.8 ns, which sign-off passes
to each run). pxclk runs at 1.6667 ns (600 MHz, its upper limit) and fclk
at 1.0 ns. ``regs`` slows pxclk to three lclk periods for part of the run,
and ``oversize`` stops fclk and speeds pxclk up, as described below. sclk is
not toggled.

Runs
----

Sign-off runs the twelve entries of the design description's bench list,
each with its own seed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - ``workload``
     - Sustained full update at 600 MHz. Gives the figure
       ``lane_bits_per_lclk`` and fails on any ``px_ready`` low cycle.
   * - ``reset_lrst``
     - ``lrst_n`` at each phase of hclk and lclk, in mid-frame and with an
       AXI write in flight.
   * - ``reset_pxrst``
     - ``pxrst_n`` in each cycle of a slot handover while the line sends
       that slot.
   * - ``reset_frst``
     - ``frst_n`` pulses under three fabric traffic patterns.
   * - ``reset_min``
     - Each reset at exactly its minimum length, alone and together, from
       mid-traffic.
   * - ``collision``
     - A changed segment with an unchanged CRC reaches the line by refresh.
   * - ``sendall``
     - Send-all at start, on request, during a send-all frame and over
       stale signatures, with the high-water mark (``+hwm=1``). From
       release 1.3 also ``FULL_UPDATE`` set and cleared in mid-frame, and
       set when ``lrst_n`` falls.
   * - ``linkloss``
     - PLL and lane-ready loss in mid-frame and across frames, each status
       input alone. From release 1.1 also ``ERR`` bit 4 and ``irq`` at the
       hclk edge of each input's fall, and a clear of bit 4 at the edges
       around a new fall.
   * - ``bubbles``
     - Gaps in ``px_valid`` that starve the framer, so the line needs fill
       rows.
   * - ``oversize``
     - A frame of more than 8,192 segments, a frame without ``px_sof``, and
       one-beat frames in pairs. Uses the fast pxclk described below.
   * - ``regs``
     - Register access, and a read and a write that meet on one register.
       From release 1.1 also PHY inputs low from reset release, falls
       while the line is held, a lane down at ``LINK_EN``, and the clear of
       ``ERR`` bit 4. From release 1.3 also ``CTRL`` bit 2 under each
       strobe, reads of ``CTRL`` in the cycle of its write, and
       ``FULL_UPDATE`` written with ``LINK_EN`` after a link reset.
   * - ``fabric``
     - The fabric pass-through in its four traffic patterns, with resets,
       and then the cases of frame numbers, frame state and counters across
       ``lrst_n``, a ``LINK_EN`` clear and ``pxrst_n`` (Restarts, below).

``make bench`` runs all twelve in Verilator through the ``signoff`` command,
as CI does. ``make sim TEST=reset_min SEED=5`` runs one in the simulator,
with that run's other plusargs. The mutants check repeats every run for
each mutant, so every run but ``oversize`` is kept to a few seconds.

PHY lost
--------

Release 1.1 adds ``ERR`` bit 4, which a fall of a PHY status input sets
while the line runs. The release 1.1 bench is the release 1.0 bench with
the ECO's bench patch applied, which ``make eco-src`` does together with the
RTL patch. Its cases sit in ``linkloss`` and ``regs``, so the list of runs
is unchanged.

Every run models bit 4 from the PHY inputs it drives. A fall must set it
once the line has run for 30 ns after the ``LINK_EN`` write, and may set it
from that write on. A fall within 10 ns of a rise of the same input, or of
the start of a clear, may or may not count. The final register checks
compare bit 4 with this model, as they do for bits 0 to 3.

The PHY inputs pass a two-flop synchronizer, so the port doesn't show the
cycle of a fall. The specification counts from the edge at which ``STATUS``
first reads the input low, which we call edge n. ``linkloss`` finds it for
each input. It drops the input half an lclk period after an hclk edge and
reads ``STATUS`` with the AR handshake placed at one of the next seven
edges, one drop for each read. With the drops at that fixed phase, the
first edge that reads 0 is edge n. The RTL gives three edges, but the bench
accepts anything from two to six. The same drops are then repeated with
reads of ``ERR``, which must read 0 at edge n and 1 from edge n+1 on.
``irq`` is sampled at every edge of these drops. It must rise at edge n+2
with ``IRQ_EN`` at 0x10 (for the PLL and lanes 1 and 3), and stay low with
``IRQ_EN`` at 0x0F (for lanes 0 and 2). After every drop the input comes
back up, bit 4 must still read 1, and a write of 0x10 must clear it. The
drops fall in mid-frame, the scoreboard keeps matching the line, and the
line must not restart.

For the clear in the cycle of a fall, one input sets bit 4 and a second one
drops while a clear is written. A write takes effect at the edge where
``s_axi_bvalid`` rises, one before the edge at which the master sees it
high. The bench measures that delay on a write to ``SCRATCH`` and then
places the clear from two edges before the fall to two edges after it,
checking each edge it lands on. Bit 4 must stay set when the clear takes
effect at edge n or earlier, and read 0 when it comes later. ``irq`` is
compared with the same rule at every edge.

``regs`` covers the line held. It releases ``lrst_n`` with every PHY input
low and writes ``LINK_EN`` as the first access. It then resets again with
the PHY up, drops the PLL and lane 1 before ``LINK_EN``, and writes
``LINK_EN`` with lane 1 still down. Bit 4 must stay 0 and ``irq`` must not
rise throughout. A lane that falls afterwards sets bit 4, which a write of
0x0F leaves set and a write of 0x10 clears.

The sign-off configuration of release 1.1 lists faults in the new logic,
each a change to the patched ``dptx_regs`` that the bench must catch.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Fault
     - Change
     - Caught by
   * - ``phy_lost_stuck_0``
     - The fall detect is 0
     - ``linkloss``, ``regs``
   * - ``phy_lost_without_line``
     - Falls count while the line is held
     - ``regs``
   * - ``phy_lost_on_rise``
     - A rise counts instead of a fall
     - ``linkloss``, ``regs``
   * - ``phy_lost_pll_only``
     - Only the PLL bit counts
     - ``linkloss``, ``regs``
   * - ``phy_lost_in_sendall_only``
     - Falls count only during a send-all frame
     - ``linkloss``, ``regs``
   * - ``phy_last_held_from_reset``
     - The last ``STATUS`` value resets to ones and is held while the line
       is held
     - ``linkloss``, ``regs``
   * - ``phy_lost_clear_wins``
     - A clear of bit 4 wins over a fall in the same cycle
     - ``linkloss``
   * - ``err_4_cleared_by_bit_3``
     - A write of 1 to bit 3 clears bit 4, and bit 4 clears nothing
     - ``linkloss``, ``regs``
   * - ``irq_without_enable_4``
     - ``IRQ_EN`` bit 4 doesn't reach ``irq``
     - ``linkloss``, ``regs``
   * - ``err_4_reads_0``
     - ``ERR`` bit 4 reads 0
     - ``linkloss``, ``regs``

Full update
-----------

Release 1.3 adds ``CTRL`` bit 2, ``FULL_UPDATE``. While it is set the
register unit shows the tracker the link as down, so send-all stays armed
and every frame is sent whole. The release 1.3 bench is the release 1.2
bench with ``eco/tb13.patch`` applied after ``eco/tb.patch``. Its cases sit
in ``regs`` and ``sendall``, so the list of runs is unchanged, and
``workload`` is untouched. Its waveforms at the block's ports are the same
with either bench.

The scoreboard treats the bit as a held cause of send-all, like a PHY
input that is low. The cause runs from the start of the write that sets
the bit to 30 ns after the start of the write that clears it, or to the
fall of ``lrst_n``. Both ends come from the start of the write, because
the bit changes half an hclk period after ``s_axi_bvalid`` rises, before
the master sees the response. The bench's usual rule then gives the
release's behaviour: a frame is a send-all frame if the bit was set at
some time between the start of the frame before it and its own
``px_sof``. So the frame that runs at the clear ends dirty, the next one
is still a send-all frame, and the one after that is selective again.
The read of ``CTRL`` that follows the link reset at the start of every
run, and each ``lrst_n`` pulse with accesses after it, now covers bits 2
to 0.

``sendall`` places each write between beats 220 and 400 of a frame of 512
beats, 367 to 667 ns after its ``px_sof``. The frame start reaches the line
about 270 ns after ``px_sof``, and the bench checks that it has before it
writes, so the tracker has taken that frame. The next ``px_sof`` is at
least 180 ns away. Both distances are far more than the model's margins of
10 and 30 ns, so the prediction of every frame is exact, never "either".

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Frame
     - ``FULL_UPDATE``
     - Expected
   * - n
     - Set at beat 300
     - Selective
   * - n+1, n+2
     - Set
     - Send-all
   * - n+3
     - Cleared at beat 300
     - Send-all
   * - n+4
     - Clear, four segments with new content
     - Send-all
   * - n+5
     - Clear
     - Selective, the new segments skipped
   * - m
     - Set at beat 220, cleared at beat 400
     - Selective
   * - m+1
     - Clear
     - Send-all
   * - m+2
     - Clear
     - Selective

For each frame the bench checks that the prediction made at its start is
the one in the table, that a send-all frame sends every segment with the
send-all flag, and that a selective frame sends only the segments whose
CRC changed or whose refresh is due. Frame n+5 skipping the new content of
frame n+4 shows that the send-all frame wrote their signatures. ``STATUS``
is read in mid-frame and between frames: bit 5 (armed) must read 1 from
the set to the end of the last send-all frame and 0 after it, bit 6
(running) must follow the frame in flight, and bits 4 to 0 must show the
PHY inputs. ``ERR`` bit 4 must stay 0. Over the whole sequence ``FRAMES``,
``SEG_SENT`` and ``SEG_SKIP`` must grow by exactly the frame starts, sent
segments and skipped segments seen on the line. Earlier in the run the bit
is set when ``lrst_n`` falls, and must read 0 after release, with the
second frame after the reset selective.

``regs`` writes bit 2 under strobes 0xF, 0xE and 0x1. Under 0xE the bit
keeps its value whatever the data, and bit 0 stays set. A write of 0x7
sets the bit and requests send-all, and ``CTRL`` reads 0x5, so bit 1 still
reads 0. Every read of ``CTRL`` compares all 32 bits. A read then meets a
write of bit 2, in both directions, with its AR handshake at each edge from
the one before ``s_axi_bvalid`` rises to two after. It must return the old
value up to the edge where ``s_axi_bvalid`` rises, and the new one from the
next edge on. The bench measures the edge of ``s_axi_bvalid`` as in the
``ERR`` bit 4 cases.

At the end of ``regs`` the bit is set when ``lrst_n`` falls, twice. After
release, the first write sets ``LINK_EN`` and ``FULL_UPDATE`` together,
with a read of ``CTRL`` at the edge where ``s_axi_bvalid`` rises (0x0) or
at the next (0x5), since ``LINK_EN`` changes at that edge. Of the four
frames that follow, the first is a send-all frame after the reset, the
second because of the bit, and the third because the bit was cleared
after the second. The fourth is selective.

The new cases add less than a second to the twelve runs in Verilator.

The sign-off configuration of release 1.3 lists faults in the new logic,
each a change to the patched ``dptx_regs`` that the bench must catch.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Fault
     - Change
     - Caught by
   * - ``full_update_reset_1``
     - The bit resets to 1
     - Every run
   * - ``full_update_without_reset``
     - The reset term of the bit is dropped
     - ``regs``, ``sendall``
   * - ``full_update_without_strobe``
     - Strobe bit 0 is ignored
     - ``regs``
   * - ``full_update_without_bvalid``
     - The bit loads while the write is held, before ``s_axi_bvalid``
       rises
     - ``regs``
   * - ``full_update_reads_0``
     - ``CTRL`` bit 2 reads 0
     - ``regs``, ``sendall``
   * - ``full_update_link_up_ungated``
     - The tracker's ``link_up`` ignores the bit
     - ``regs``, ``sendall``
   * - ``full_update_in_status``
     - ``STATUS`` bits 4 to 0 read 0 while the bit is set
     - ``sendall``

The simulator starts the flop unknown, so without its reset term every run
fails there. Verilator starts it at 0, and only the link resets with the
bit set show the fault.

A bit that loads at the lclk edge that is a rising hclk edge (``hclk_phase``
inverted) can't be seen without delays. It changes half an hclk period
later, at the rising edge after ``s_axi_bvalid`` rises, where the hclk flops
of a zero-delay simulation take its new value, as with ``ring_ready`` below.
A read accepted at that edge then returns the new value in both designs. The
tracker sees the change one lclk cycle later, which its rules absorb,
because a cause one cycle later arms the same frames. Only a one-slot
frame taken in exactly that cycle would differ, and the bench can't place
a slot to the cycle. All twelve runs pass with this change in both
simulators, so it is not in the list of faults.

With delays it shows. ``make test-full-update-rise`` plants the change in the
derivative's routed netlist (``scripts/full_update_mutant.py`` moves the
load term's reading of the divider's complement to the true-phase net that
18 other gates of the register unit already read, so no cell is added and
the SDF annotation stays as it is) and runs ``regs`` and ``sendall`` with
that layout's SDF at SS and FF. The routed netlist passes. With the mutant,
``regs`` fails at both corners, because ``r_data[2]`` now samples the bit
at the edge where it changes and takes the old value (the new one arrives
179 ps after the edge at SS and 76 ps at FF), so the read accepted at that
edge returns the old bit 2 where the bench expects the new one.
``sendall`` survives it, since it never reads at that edge
(``runs/gls_uhd.rst``).

Restarts
--------

The cases of the tracker's frame state and the counters when the line or
the pixel side starts again run at the end of ``fabric``, after a link
reset, since sign-off takes twelve runs at most. ``make sim TEST=restart``
runs them alone. Each group of cases begins
after ``lrst_n`` and a write of ``LINK_EN``, so a failure in one group
doesn't carry into the next.

The bench models a ``LINK_EN`` clear, which no other run makes. Once the
write that clears the bit is answered, the line receiver lets the line stop,
and the first all-zero PHY word ends it. The PHY words are zero from the
first hclk edge after the one where the write's ``s_axi_bvalid`` rises, so
the receiver first captures zero one edge after the master has seen the
response. The scoreboard takes the stop as it takes a line reset. Every slot
in flight may or may not have reached the line, the check of successive
frame numbers starts again, and the next frame must be a send-all frame.
Send-all counts as armed from the start of the clearing write to 30 ns after
the write that sets the bit again. Slots that close in between, or before
the next ``px_sof``, are drops that set no ``ERR`` bit.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Case
     - Input
     - Expected
   * - First frame after ``lrst_n``
     - ``lrst_n`` released, ``LINK_EN``, a frame of 5 beats
     - Frame 0 in its frame start, SU and frame end rows, ``FRAME_NUM`` 0
   * - Rest of a frame after a ``LINK_EN`` clear
     - ``REFRESH`` 0, a frame of 3 segments, segment 0 of the next frame,
       ``LINK_EN`` clear for 20 hclk cycles, then segments 1 (changed) and 2
     - No row until the next ``px_sof``
   * - Drops after a ``LINK_EN`` clear
     - The same with 4 segments, segment 1 sent while the line is held and
       segments 2 and 3 after ``LINK_EN`` is set
     - No row, ``ERR`` 0
   * - ``STATUS`` after a ``LINK_EN`` clear
     - ``SENDALL`` written before segment 0, then the clear as above
     - 0xFF while segment 0 is sent, 0x3F 20 hclk cycles after the clear,
       0xBF once ``LINK_EN`` is set
   * - ``STATUS`` after ``pxrst_n``
     - ``SENDALL`` written before segment 0, then a ``pxrst_n`` pulse of the
       minimum length
     - 0xBF 40 hclk cycles after the pulse
   * - Drop after ``lrst_n``
     - ``lrst_n``, ``LINK_EN``, one beat with ``px_eof`` and no ``px_sof``
     - ``ERR`` 0
   * - ``REFRESH`` before a ``LINK_EN`` clear
     - ``REFRESH`` 2, then for each offset a frame of 4 segments, where
       ``REFRESH`` 7 and the clear are written back to back 3 to 11 cycles
       after the ``px_sof`` slot closes, then ``LINK_EN`` and a frame of 4
       segments
     - The refresh flags of that frame follow N = 7
   * - ``LINK_EN`` clear at a frame start
     - ``REFRESH`` 0, frames of 2 segments, the clear 20 to 30 cycles after
       the ``px_sof`` slot closes, then ``LINK_EN`` and a whole frame
     - ``FRAMES`` and ``FRAME_NUM`` grow alike, and the next frame start row
       carries ``FRAME_NUM`` + 1
   * - Counter write without strobes
     - ``REFRESH`` 0, repeated frames of 4 segments, a write of 0xFFFFFFFF to
       ``SEG_SKIP`` under ``WSTRB`` 0 from -4 to 24 cycles after the close of
       slot 1, 2 or 3
     - ``SEG_SKIP`` grows by one for each skipped segment

The offsets count lclk cycles from the close of a slot at the pixel port,
the pxclk edge that takes its last beat, which the bench predicts from the
frame's ``px_sof`` beat. A write takes effect at the first hclk edge from the
planned time on, up to two cycles late, and a failure gives the offset as it
fell. The tracker takes a ``px_sof`` slot about 24 cycles after its close,
once it has worked out the frame's refresh phase, and pushes the frame start
row about 6 cycles later, hence the sweep of the clear from 20 to 30 cycles.
A skip reaches ``SEG_SKIP`` 12 to 14 cycles after its slot closes. Each sweep
stops at its first failure, because the bench stops at 20 errors and the
scoreboard adds its own for some of these faults.

A frame start that the tracker has taken counts in ``FRAMES`` even when the
clear cuts its row, but the final checks compare ``FRAMES`` with the frame
start rows that the line showed. The two rules disagree only when a clear
cuts a frame start row, so after each clear at a frame start the run writes
``FRAMES`` with the line's count. The numbers on the line may skip one
there, which the scoreboard accepts because its check of successive numbers
starts again at the stop.

The cases take about 40 us of simulated time, a few seconds in Verilator
and in the simulator.

The fast pixel clock
--------------------

``oversize`` runs pxclk at 0.25 ns, far beyond its 600 MHz limit, in two
places. During the 8,192 skipped segments of the oversize frame it only
saves time. At 600 MHz that frame takes another 1.5 ms of simulated time,
and the run alone takes about 25 s. It then passes the same checks (the
oversize sends, ``ERR`` bit 2 and send-all), so none of them needs the fast
clock.

In the last part, pairs of one-beat frames close both slots within one or
two lclk cycles, and the line must show them in slot order. This is the
only place where both slots reach the link side of the handshake at the
same lclk edge, and it is how the mutant ``expect_slot inverted`` in
``dptx_segbuf`` is caught. That needs a pxclk period shorter than lclk's
0.8 ns. At 600 MHz two slot closes are at least 1.67 ns apart, more than two
lclk cycles, and the link side sees them one at a time. The mutant then
keeps slot order and no run at a legal pxclk can catch it. The whole
``oversize`` run at 1.6667 ns and pairs at 0.8, 1.0 and 1.6667 ns all pass
with this mutant in place.

The fast pxclk shows that the handshake keeps slot order whatever the ratio
of the two clocks. It shows nothing about timing: the simulation has no
delays, the synchronizers have no metastability, and the pixel side is
timed at 600 MHz only by sign-off's timing checks.

What the bench can't see
------------------------

The mutant ``ring_ready inverted`` in ``dptx_stagectl`` survives, and no
check at the ports can catch it. ``ring_ready`` tells the hclk reader of the
staging ring that two rows are written. It goes to the gearbox alone, whose
``rd_run`` takes it once and then holds. The register changes only at lclk
edges that are falling hclk edges, so it is steady at every rising one.

In a simulation without delays hclk comes from the divider flop, so the
hclk flops run after the lclk flops at a shared edge and take their new
values, where silicon takes the old ones. With the mutant the register also
toggles at the rising hclk edges, and the gearbox reads it inverted. At a
rising edge the two cancel, and the gearbox sees the design's value unless
``dptx_stagectl`` is held (``l_rst_n`` low or the line not running), where
it sees 1. In silicon the gearbox would see the inverted value and start
the reader at ``LINK_EN``, ahead of the writer, and ``ERR`` bit 1 would be
set.

The gearbox could meet a held ``dptx_stagectl`` with ``LINK_EN`` set and the
reader not yet started in three places:

* Just after ``LINK_EN`` is written. The line starts at the next falling
  hclk edge, before the gearbox first sees ``LINK_EN``, so this never
  happens.
* In the two lclk cycles between an ``lrst_n`` assertion and ``h_rst_n``.
  ``rd_run`` may then rise, but hclk stops before the next rising edge and
  the gearbox is reset when it restarts, so nothing reaches a port.
* An ``lrst_n`` pulse shorter than one lclk cycle within the first few hclk
  cycles after ``LINK_EN``. It resets the lclk logic but not the hclk
  logic, and the mutant shows as ``ERR`` bit 1. Such a pulse is far below
  the minimum of 8 lclk plus 4 pxclk cycles (*longridge-dptx
  specification*, Minimum lengths), and the block's behaviour under it is
  not specified, so the bench doesn't apply it.

With the mutant in place, the output ports of the block follow the same
waveforms as without it in all twelve runs, from zero and from random start
values, so no check on the ports of these runs can catch it, and sign-off
keeps the bench from looking inside the block. With a 10 ps delay on the
gearbox's ``ring_ready`` input, as a placed flop would have, the
``workload`` run fails on ``ERR`` bit 1 with the mutant and passes without
it. The fault is therefore real, and only the zero-delay simulation hides
it. It is listed in *Design review*.

A timed run of the routed netlist does see it (``make test-ring-ready``).
The mutant that sign-off draws inverts the register's output at both of its
readers, the hold path of its own multiplexer and the gearbox's ``rd_run``
set term. In release 1.2's routed netlist the flop has only QN, and an
inverter makes ``ring_ready`` for exactly those two pins.
``scripts/ring_ready_mutant.py`` moves the two pins to QN and changes
nothing else. It stops without writing if the netlist has another shape,
and it checks that two lines changed. Every cell keeps its name and type,
so the layout's SDF fits as it is, and the test holds the mutant's
annotation line to the routed netlist's (43,747 of 43,747 cells matched at
both corners). The target then runs ``workload`` (seed 1) at SS maximum and
FF minimum delays on both netlists, side by side, in about two and a half
minutes.

=========  ========  =======  =================================================
Corner     Netlist   Verdict  First failure
=========  ========  =======  =================================================
SS max     routed    pass
SS max     mutant    FAIL     22,946.0 ns: ``ERR`` shows a staging overrun or
                              underrun
FF min     routed    pass
FF min     mutant    FAIL     22,945.9 ns: the same, the run's only failure
=========  ========  =======  =================================================

The test passes only when the routed netlist passes and every failure of
the mutant's run is on ``ERR`` bit 1. The clock tree brings hclk to
``rd_run``'s flop at the same time as lclk to ``ring_ready``'s (4 ps apart at
SS), and the mutant's new value reaches the gearbox 127 ps (SS) and 55 ps
(FF) after that edge, so the gearbox samples the value from before the edge,
as silicon would. These arrival times come from a probe run once and not
kept. The check fails as it should when the routed netlist is given as the
mutant (the mutant survived) and with ``reset_lrst`` as the run, which stops
on line errors first (caught but not for its reason). The check of the SDF
annotation line was not seen failing.

Its limits: the mutant is planted by hand, and its path to the readers is
one inverter shorter than a layout of it would be (47 ps at SS, 19 ps at FF),
with the moved pins keeping their old wire delays, both well inside the
55 ps margin. A proof by the equivalence checker that the edited netlist
equals the RTL with the mutant gave no answer in three tries (exit 2), so
the argument that it is the mutant rests on the routed netlist's proof
against the RTL and the structure that the script checks. Sign-off runs the
bench without delays, so its mutant list still shows ``ring_ready inverted``
as a survivor.

A reset value of ones for the last ``STATUS`` value of bit 4's fall
detect can't be seen either. A fall counts only while ``STATUS`` bit 7 is
1, and that bit is 0 in the first hclk cycle after ``h_rst_n``, the only
cycle in which the last value still holds its reset value. The line starts
three edges after release at the earliest, when the last value already
holds the PHY inputs. All twelve runs pass with this change alone, so the
fault ``phy_last_held_from_reset`` also holds the last value while the
line is held, which turns levels low at reset release or at ``LINK_EN``
into a fall.

Timed runs on the routed netlist
--------------------------------

The RTL runs and sign-off's gate-level runs have no delays, so they show
nothing of the clock tree, the clock muxes or a path that is too slow.
``make gls`` runs the bench on the routed netlist with the delays of its
extraction, which the timer writes as SDF from the netlist, the SPEF and
the functional constraints. The slow corner (SS) runs at its maximum
delays and the fast corner (FF) at its minimum, both with lclk at 0.8 ns,
and the cells' timing checks are on. A violation is recorded and judged,
but it doesn't make the flop's output unknown, so a real fault shows as
violations at one flop and not as unknown values spreading from it.

Each corner runs ``regs`` (seed 11), ``reset_lrst`` (seed 2), ``linkloss``
(seed 8) and the whole ``workload`` (seed 1), which has no plusarg that
would shorten it. A run must pass as on the RTL: the simulator exits
cleanly, no ``BENCH FAIL`` is printed and the bench's last line is
``BENCH PASS``. Each corner also runs the scan flush of ``tests/scan_tb.sv``
in ``shift``, with ``scan_en`` and ``test_mode`` high and sclk at 10 ns, so
that every clock gate stands open in the shift path, and every bit must
come out of its chain. The verdicts go into ``gls.rpt`` in the build folder,
with the time of each run and its violations by kind. The inputs are make
variables (``GLS_NETLIST``, ``GLS_SPEF_SS``, ``GLS_SPEF_FF`` and
``GLS_BENCH_FILES``), so the same check runs on a later netlist and bench.

Every run carries a monitor, generated from the netlist, on the output of
every clock gate and on every SRAM clock pin. A high or low pulse shorter
than 130 ps after the first 4 ns fails the run. That bound is a third of
lclk's 400-ps high phase, and it sits well above the flops' own minimum
pulse width (about 60 ps), which would let a clipped gated clock through.
In the scan flush every watched pin must also toggle. A timing-check
violation at a clock gate or an SRAM is never excused, and the allowed list
may not name one.

The kit's RVT cell models are copied for each threshold voltage, with their
time step cut from 10 ps to 1 ps so that no annotated delay is rounded.
The SRAM models in ``rtl/macros`` have no specify block. The simulator
times them at their pins from the SDF instead, with the clock-to-output
delay and the setup and hold limits of their Liberty views, which exist at
the typical corner only.

Negative setup and hold limits act, as the kit's models intend. They work
through delayed copies of a cell's pins, which several checks of the cell
share, and where their limits can't all be met at once the simulator makes
some checks looser than their limit. A violation by a few picoseconds can
therefore go unreported at some flops.

The bench on a netlist
~~~~~~~~~~~~~~~~~~~~~~

Some checks of the bench expect an output to follow its cause in the same
instant, which no netlist does. The timed runs apply
``eco/tb_timed.patch`` to a copy of the bench. It changes when the bench
looks, never what it drives or when.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Check
     - RTL runs
     - Timed runs
   * - Forwarded clocks rise with lclk
     - In the same instant
     - Less than half an lclk period later. The tree puts them about
       0.3 ns behind lclk at SS.
   * - Fabric outputs against the model
     - At the falling fclk edge
     - 0.4 ns after it. At SS the outputs settle up to 0.75 ns after the
       rising edge, so at the falling edge some bits are still old.
   * - ``px_ready`` low after ``pxrst_n`` falls
     - 1 ps later
     - 0.8 ns later, the constraints' bound on the reset path
   * - ``fab_out_valid`` low after ``frst_n`` falls
     - 1 ps later
     - 1 ns later, the bound on ``frst_n``

What the check allows
~~~~~~~~~~~~~~~~~~~~~

Every violation must be of one of three kinds, or the run fails, as it
does on a line of the simulator's table that the check can't read.

* Settling, in the first 4 ns. At time zero every input and register
  leaves its unknown value, and the first clock edges find data still
  moving. That gives about 1,450 violations at SS and 20 at FF, all before
  1.7 ns and long before the first reset is released.
* At a synchronizer listed in ``tests/cases/gls_allowed.txt``, each with
  its reason. These are setup and hold of the first flop of every
  two-flop synchronizer (the slot toggles both ways, the PHY status inputs
  and the resets sampled by the other side), and recovery and removal of
  both flops of the four reset synchronizers.
* Reset assertion, on the D pin of any flop, from the fall of ``lrst_n``
  or ``pxrst_n`` to 0.8 ns after it, or to 1 ns after ``frst_n`` falls.
  A reset asserts asynchronously through its synchronizer and reaches the
  synchronous resets of its domain at any phase of the clock. The flops
  at the next edge may take either value, and the edge after that resets
  them. A monitor bound into the bench (``scripts/gls_resets.sv``) prints
  the reset edges for the check.

In ``reset_lrst`` two of the four ``lrst_n`` pulses fall in that window for
some lclk flops of the line, the RS encoders and the tracker, which gives
80 violations at SS and 145 at FF. Apart from these three kinds, no
violation has been seen in any run.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 16 16 14 14

   * - Run
     - Corner
     - Time (s)
     - Settling
     - Synchronizers
     - Reset
     - Others
   * - ``regs``
     - SS
     - 306
     - 1,445
     - 3
     - 0
     - 0
   * - ``reset_lrst``
     - SS
     - 64
     - 1,445
     - 2
     - 80
     - 0
   * - ``workload``
     - SS
     - 110
     - 1,445
     - 1
     - 0
     - 0
   * - ``regs``
     - FF
     - 245
     - 19
     - 13
     - 0
     - 0
   * - ``reset_lrst``
     - FF
     - 46
     - 19
     - 1
     - 145
     - 0
   * - ``workload``
     - FF
     - 108
     - 19
     - 4
     - 0
     - 0

A time covers the build and the run on four threads, and the build takes a
few seconds of it. Writing the SDF takes about 35 s a corner, so the
whole check takes about 16 minutes.

``make test-gls`` shows the check failing on two bad inputs. The first is
the slow-corner SDF with one register path slowed, from the first flop of
the slot 0 full-toggle synchronizer to its second flop, so that the data
reaches the second flop in the middle of its setup window at the next
edge. ``scripts/gls_bad_sdf.py`` works out the delay from the SDF. The
bench still passes, and the check fails on the setup violations at that
flop. The second is a violation table with one time it can't read.

The shared-edge race in the timed runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the routed netlist the gearbox's hclk arrives after the lclk edge that
clocks ``ring_ready``, as in silicon. The timer gives the path from
``ring_ready`` to ``rd_run`` a hold slack of 34 ps at FF and 112 ps at SS,
so at a shared edge the gearbox takes the old value of ``ring_ready``. The
timed runs therefore resolve the race as silicon does, where the zero-delay
runs don't. The mutant ``ring_ready inverted`` has not been run in them,
because it would need a netlist synthesized from the changed RTL.

Segment slot handshake
~~~~~~~~~~~~~~~~~~~~~~

``models/slot.m`` models the two segment slots between ingest (pxclk) and
the tracker and framer (lclk), message by message. Every pxclk edge and every
lclk edge is one rule, and the two clocks interleave freely, so no frequency
ratio is assumed. The full toggle of each slot crosses into lclk and the free
toggle crosses into pxclk through a ``dptx_sync2`` and one more flop in the
receiving unit. A sample taken as its input changes may settle to the old
value, so each crossing takes two or three edges of the receiving clock. Both
resets can fall at any point and rise once they have reached both halves, and
their copies (``l_pxrst_n``, ``px_lrst_n``) pass through ``dptx_sync2`` like
the toggles.

In normal operation ingest owns slot ``i`` while ``full_tog[i]`` equals its
synchronized copy of ``free_tog[i]``. It writes the slots in the order 0, 1,
0, 1, writes the descriptor when it closes a slot and toggles
``full_tog[i]``. The link half announces a slot with ``full_valid`` when its
copy of ``full_tog[i]`` differs from ``free_tog[i]``, the slot is the one it
expects next and it is not already announced. The tracker then skips the
slot, sends it, or releases it without a job, and ``release[i]`` toggles
``free_tog[i]``, which hands the slot back to ingest.

The model checks the following, and a message that a state does not expect is
an error:

* Ownership: ingest never opens a slot that the link side holds (announced,
  queued in the tracker or read by the framer), and the link side never reads
  the descriptor or the rows of a slot that ingest is writing.
* Data: the descriptor read at the announcement and the rows that the framer
  reads belong to the slot's last close.
* Order: slots reach the tracker alternately, none twice, and a slot closed
  outside a reset is never overwritten before it is handed over.
* Messages: a full toggle for a slot that the link side holds or has not
  freed, a free toggle for a slot that ingest owns, a release of a slot that is
  not held, two releases of one slot in one cycle and ``full_valid`` with the
  tracker's queue full are errors.
* Deadlock: no state is stuck, and from every state ``px_ready`` can return.

Decisions
^^^^^^^^^

The RTL follows these rules, which the plan leaves open.

#. Each unit acts only on the flop behind its ``dptx_sync2`` (three flops from
   toggle to logic), while it takes the reset copies straight from their
   ``dptx_sync2``. A toggle that the other half's reset clears therefore never
   arrives before the reset copy does (case S1).
#. The link half keeps a ``held[i]`` bit per slot, set with ``full_valid`` and
   cleared by ``release[i]``, and announces only the slot that it expects
   next. The expected slot alone is not enough (case S4).
#. The tracker holds up to two announced slots in a queue, because
   ``full_valid`` has no ready. The queue never overflows, because only two
   slots exist.
#. A skipped slot goes to the framer as a ``job_send`` = 0 job, and the framer
   releases it in the cycle it takes the job. The tracker drives ``release``
   itself only for slots that get no job (dropped after a reset, or
   ``CTRL.LINK_EN`` clear). Each slot is released exactly once.
#. ``l_rst_n`` resets the whole link side, including the tracker and the
   framer, and clears both free toggles.
#. ``l_pxrst_n`` clears the expected-slot pointer and forgets any slot that is
   full but not yet announced. A slot that the tracker queues or the framer
   reads stays held. Its ``free_tog`` is forced to 1, against the 0 that
   ingest's toggles reset to, so ingest sees it as busy until the framer or
   tracker releases it, which toggles ``free_tog`` back to 0. The tracker
   keeps running in its drop state, and the framer finishes its segment. A
   release that comes during the reset is honoured (case S2).
#. ``px_rst_n`` and ``px_lrst_n`` clear ingest's toggles, its slot pointer and
   the partly written slot. The descriptor registers have no reset and are
   written only when a slot closes, because a slot closed just before
   ``pxrst_n`` falls can still be announced before ``l_pxrst_n`` reaches the
   link half, and its descriptor is read then.
#. Ingest may write a slot again once it sees the free toggle. The
   descriptor stays unchanged until that slot's next close.

Size and what the model leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The model has two slots, a one-bit generation number per slot as data and the
``px_sof`` flag, which the tracker draws when it decides. It leaves out the
beats, rows and CRC values (a slot is opened, then closed), the stream rules
of ``px_valid``, send-all and the error bits. The framer takes any number of
cycles to send. ``l_rst_n`` is a two-flop ``dptx_rstsync`` on lclk, because
the hclk stage only delays its release.

A reset port rises only after its fall has reached both halves and been
applied at a clock edge, and when every toggle synchronizer holds its source's
value. The minimum lengths in Clocks and resets cover this. After
``pxrst_n`` falls, the link half takes the reset by its fourth lclk edge, and
the free toggle that it forces crosses in four pxclk edges, which leaves the
two edges of ``px_rst_n``'s release as margin. After ``lrst_n`` falls, ingest
takes the reset by its fourth pxclk edge, and the cleared full toggle crosses
in four lclk edges, within the 8 lclk cycles asked for. The model therefore
says nothing about shorter resets. It also never lets a port rise while a
release crosses, but a release just after the rise gives ingest the same
sequence.

Segment signature pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

``models/sigpipe.m`` models the tracker's read-modify-write of the signature
store cycle by cycle, with the stages, registers and conditions of
``dptx_tracker``. The store is cut down to 2 SRAMs of 2 rows of 2
signatures, and a signature to one bit. Segment ``s`` maps as in Memories,
with ``s[0]`` standing for the signature in the row, ``s[1]`` for the row and
``s[2]`` for the SRAM. Segment 8 stands for every slot that leaves the store
alone: segments above 8191, and dropped and held slots. One slot may enter
in every cycle in which the read stage is free, either the next segment of
the frame or segment 0 of a new frame, which gives back-to-back segments in
one row, in neighbouring rows and in the same row of the other SRAM.

The pipeline has four stages.

#. Read: the segment reads row ``s[10:3]`` of SRAM ``s[12:11]``.
#. SRAM output: the row on ``rd_out`` of that SRAM is registered, unless the
   write stage holds a write to the same SRAM and row, whose merged row is
   registered instead.
#. Compare: the registered row gives signature ``s[2:0]``. If the write
   stage writes the same SRAM and row, the signature comes instead from a
   register that took it from the merged row when that row was registered
   (the segment was then in stage 2). The stage compares the signature with
   the CRC, decides, and replaces the signature in the row, which again is
   the write stage's merged row when the forward applies.
#. Write: the merged row is written back.

The model checks that every decision uses the signature of the segment's last
write in program order, that every row written back holds the last CRC of
both of its segments, that an idle store holds the last CRC of every segment,
that an SRAM sees one access per cycle, and that the pipeline cannot get stuck
and always drains. It also checks that the registered forward flag equals the
row compare of stages 3 and 4, and that the registered forward signature
equals the write stage's row in the lane of stage 3 whenever stage 4 writes.

Decisions
^^^^^^^^^

#. The write stage is the only forwarding source, and it forwards into the
   SRAM output register and into the compare stage. Each forward compares
   ``s[12:3]`` (SRAM and row) of the write stage and the receiving stage,
   qualified by the write stage's valid and its use of the store. A segment
   that reads one cycle behind another of the same row takes that row in the
   compare stage, and one that reads two cycles behind takes it into the
   output register. Both forwards can act in one cycle, for two segments
   behind the same write.
#. The read stage stalls while the write stage writes the same SRAM
   (``s[12:11]`` equal), because the SRAM has a single port. This is the only
   stall. Stages 2 to 4 never stall, and stage 2 gets a bubble. Nothing enters
   stage 2 while the read waits, so it waits at most three cycles, and the
   read that follows the write needs no forward from it.
#. Segments above 8191, and dropped and held slots, pass through all four
   stages without an SRAM access. They never stall a read and are never
   forwarded.
#. The pipeline never waits for the framer. The decision goes into the
   tracker's job queue, which waits for ``job_ready`` on its own.
#. ``rd_out`` is registered in the cycle after the read, so the macro need
   not hold it. A write cycle also returns the old row on ``rd_out``, and no
   stage takes it.

Size and what the model leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The model leaves out send-all, refresh and the frame number, which change
the decision but not the row written, the slot and job queues, and the link
reset, after which send-all sends a whole frame and writes every signature.
The store starts at zero, because the checks compare equality only and any
contents can be written in. Eight segments in two SRAMs are the smallest
store in which rows and SRAMs both collide. Fields of empty stages, and
registers that the RTL holds but no stage uses, are undefined, among them
``rd_out`` outside the cycle after a read.

In the design segment 0 of a frame waits for the frame phase division, and
the two slots keep at most two segments in the tracker. The model assumes
neither. Its rows of two signatures cannot hold three segments of one frame,
as the design's rows of eight can, and segment 0 of a new frame right behind
the last segments stands in for those orders.

Runs
~~~~

``make model`` builds each model with rumur, compiles it with ``cc -O2
-mcx16``, runs it on ``THREADS`` threads and fails on any error, on a missing
verdict, on a cover that is never hit, or after 300 s.

========== ========== ============= ====================================
Model      States     Time          Covers hit
========== ========== ============= ====================================
slot       1,045,864  76 s          ingest waits, both slots held,
                                    framer sends through a pixel reset,
                                    ingest writes as a link reset starts,
                                    a late toggle sample
sigpipe    721,152    30 s          read stall, forward into the output
                                    register, forward into the compare
                                    stage, both forwards in one cycle,
                                    same row in the other SRAM behind a
                                    write
========== ========== ============= ====================================

The slot model takes 14 s to explore its states and the rest to prove that
``px_ready`` can return. The signature model takes 5 s to explore its states
and the rest to prove that the pipeline drains. Both models passed at the
sizes above.

Cases found
~~~~~~~~~~~

Each case below is a counterexample that the checker found in a variant of a
model with one rule changed, and each that the design can produce is a
testbench case. S6 was found in a first version of the slot model and fixed
in the design as decision 7. The synchronizer cases need a testbench model of
``dptx_sync2`` that can delay a change by one cycle. For P1 to P3 the checker
also ran with segment 0 of a new frame entering only an empty pipeline, as in
the design, and the orders below come from those runs. P4 needs segment 0 of
a new frame right behind segment 4, which the frame phase division prevents,
so it has no testbench case.

==== ================================ ===============================================
Case Change                           Counterexample
==== ================================ ===============================================
S1   units act on the ``dptx_sync2``  Slots 0 and 1 are announced. ``pxrst_n`` falls,
     output (two flops)               ingest clears both full toggles, and the
                                      tracker drops and releases slot 0. The lclk
                                      sample of ``pxrst_n`` settles late, so the
                                      cleared ``full_tog[0]`` reaches the link half a
                                      cycle before ``l_pxrst_n``, and slot 0 is
                                      announced again with its old descriptor.
S2   ``l_pxrst_n`` frees held slots   Slot 0 is announced as ``pxrst_n`` falls. The
                                      link half's reset frees it while the tracker
                                      still queues it, which lets ingest, once out of
                                      reset, write slot 0 while it is queued or sent.
S3   ``pxrst_n`` resets ingest only   Slot 0 is closed and announced, then ingest
                                      resets and opens slot 0 again while the tracker
                                      holds it (finding 3 of the design review).
S4   no ``held`` bit                  Slots 0 and 1 are full. The tracker drops slot
                                      0, and in the cycle in which its release
                                      arrives the expected slot is 0 again and its
                                      free toggle has not yet changed, so slot 0 is
                                      announced a second time.
S5   ``lrst_n`` resets the link half  Slot 0 is announced when ``lrst_n`` falls. The
     only                             link half forgets it, and after the release it
                                      sees ``full_tog[0]`` still set and announces
                                      the old slot 0 again.
S6   ingest's reset clears the        ``pxrst_n`` falls right after slot 0 closes.
     descriptors                      The link half announces slot 0 before
                                      ``l_pxrst_n`` arrives and reads a cleared
                                      descriptor.
P1   no forward into the compare      Segment 0 (CRC 1) is followed at once by
     stage                            segment 1. Segment 1 reaches the compare stage
                                      with the row read before segment 0's write,
                                      and the row it writes back restores segment
                                      0's old CRC. With segment 0 of a new frame in
                                      place of segment 1, the decision is stale.
P2   no forward into the SRAM output  Segment 0 (CRC 1) is followed by an empty
     register                         cycle and segment 1. Segment 1 registers the
                                      SRAM's row while segment 0 is in the write
                                      stage, and the row it writes back restores
                                      segment 0's old CRC.
P3   no read stall                    Segment 0 is followed by two empty cycles and
                                      segment 1. The read of segment 1 falls in the
                                      cycle in which segment 0 is written to the
                                      same SRAM.
P4   forward compares the row within  Segment 4 (SRAM 1, row 0, CRC 1) is followed
     the SRAM only                    at once by segment 0 of a new frame (SRAM 0,
                                      row 0). Segment 0 takes SRAM 1's row from the
                                      write stage and decides on a wrong signature.
==== ================================ ===============================================

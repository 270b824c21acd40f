Restart cases and the tracker and register mends
================================================

Five faults of the tracker and the register unit broke rules of the
interface and the specification at a restart of the line or the pixel side.
None of them lost pixel data for good, since a hold of the line and the
resets arm send-all. Each was mended at its cause in commit 32b540e, and the
bench got a case for each in ``eco/tb32.patch`` (commit c2b9adc).

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Mend
   * - The first frame after ``lrst_n`` was numbered 1
     - ``frame`` reset to 0 and every ``px_sof`` slot took ``frame + 1``,
       the frame-phase division too
     - A ``numbered`` flag gives the first frame start 0, and the division
       takes the same number
   * - A ``LINK_EN`` clear or ``pxrst_n`` left the frame state behind
     - ``in_frame`` cleared only when a slot was taken while held,
       ``running`` only at a frame's ``px_eof``, and every drop on a running
       line raised ``ERR`` bit 3
     - Both clear while the line is held or ``l_pxrst_n`` is low, and
       ``drop_counts`` lets a drop raise bit 3 only when the wait began with a
       ``px_eof`` or a pixel reset on a running line
   * - The first frame after a restart could take the old ``REFRESH``
     - A ``px_sof`` slot taken as held while its division ran left
       ``div_done`` set, and the next frame start used the old N and phase
     - A ``px_sof`` slot taken in any way clears ``div_busy`` and
       ``div_done``
   * - ``FRAMES`` and ``FRAME_NUM`` parted at a stop near a frame start
     - ``FRAME_NUM`` moved when the tracker took the ``px_sof`` slot,
       ``FRAMES`` when the framer pushed the frame start row
     - The tracker raises ``ev_frame`` in the cycle that ``frame`` moves, and
       the framer's event is gone
   * - A counter write with no strobe bit lost a count
     - A write to ``FRAMES``, ``SEG_SENT`` or ``SEG_SKIP`` took the place of
       that cycle's count, whatever its strobes
     - The count goes into the bytes that the write does not strobe

The cases
---------

The locked bench had no run that cleared ``LINK_EN``, and its line receiver
takes an all-zero PHY word on a running line as an error, so the patch
teaches the receiver, the scoreboard and the register model the stop. The
cases are listed in the testbench notes (Restarts). Sign-off's design check
takes twelve runs at most, so they run at the end of ``fabric`` after a link
reset, and ``make sim TEST=restart`` runs them alone.

The locked scoreboard's final check holds ``FRAMES`` to the frame start rows
that the line showed, which disagrees with the rule that a frame start the
tracker has taken counts even when a ``LINK_EN`` clear cuts its row. The case
of the cut frame start writes ``FRAMES`` with the line's count after each of
its checks, so that the final check stays valid.

Results
-------

``make sim TEST=fabric SEED=12`` in the simulator, on the RTL before the
mend (c4fb4c6) with the new patch, and on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Part
     - RTL before the mend
     - Mended RTL
   * - Base part, 800 ps
     - BENCH FAIL, 15 errors, each fault with its own message
     - BENCH PASS
   * - Derivative, 666.7 ps
     - BENCH FAIL, 17 errors
     - BENCH PASS

The messages on the base part, shortened:

.. code-block:: text

   first frame after lrst_n: the line carries frame start 1, SU of segment 0,
     frame 1 ..., frame end 1 (1 segments) and FRAME_NUM reads 1, expected frame 0
   rest of a frame after a LINK_EN clear: the line carries SU of segment 1,
     frame 3, frame end 3 (3 segments) before the next px_sof
   drops after a LINK_EN clear: ERR reads 0x08, expected 0
   STATUS after a LINK_EN clear in a send-all frame, 20 hclk cycles after the
     clear: STATUS reads 0x7f, expected 0x3f
   STATUS after pxrst_n in a send-all frame, 40 hclk cycles after a pulse of
     the minimum length: STATUS reads 0xff, expected 0xbf
   drop after lrst_n: ERR reads 0x08, expected 0
   REFRESH before a LINK_EN clear: REFRESH = 7 took effect 7.3 lclk cycles
     after the px_sof slot closed ...; frame 6 after the restart ... flags
     segments 0 2 as refresh, where N = 7 flags none
   LINK_EN clear at a frame start: LINK_EN cleared 24.2 lclk cycles after the
     px_sof slot closed; FRAMES 4 -> 4 while FRAME_NUM 4 -> 5, and the next
     frame start row carries 6 ...
   counter write without strobes: SEG_SKIP went 0x1a -> 0x1a across the skip
     of segment 2, with a write of 0xFFFFFFFF under WSTRB 0 taking effect
     12.5 lclk cycles after its slot closed, expected 0x1b

With the cases as a run of their own, all five faults failed the same way
for seeds 1 to 8 and 13 on the RTL before the mend, and the cases passed on
the mended RTL for the same seeds in the base part.

What the cases leave out
------------------------

* The strobe case writes ``SEG_SKIP`` only. ``FRAMES`` and ``SEG_SENT`` share
  its code but are not tested.
* On the RTL before the mend, a diagnostic build showed the refresh sweep
  inside the fault's window at 6 of its 9 offsets in the base part and 5 in
  the derivative, and the strobe sweep at 3 offsets. The sweep of the cut
  frame start runs from 20 to 30 lclk cycles, since the window measured from
  the pixel port is 24.4 to 29.4 cycles in the base part and 24.7 to 29.8 in
  the derivative.
* Each sweep stops at its first failure, since the bench stops at 20 errors.

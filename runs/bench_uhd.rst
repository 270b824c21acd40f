Bench of the UHD derivative
===========================

The derivative's bench is release 1.1's with ``eco/tb.patch``,
``eco/tb13.patch`` and ``eco/tb_uhd.patch`` applied (``make bench-src``).
The last patch sets the top, the store size (16,384) and the ``ID`` value,
and adds checks only. Every large-frame check stands in ``oversize`` (review
row 30):

* the 16,384-segment send-all frame after reset, every segment sent, the
  counters grown by 16,384 sent and none skipped, ``ERR`` bit 2 clear;
* a 3840x2160 frame (16,200 segments) at the fast pxclk with segments 1000,
  4111, 8191, 8192, 9000, 9001, 12345, 15000 and 16199 changed, in all four
  SRAMs and in lanes 0, 7, 8, 9 and 15, each segment's send or skip checked
  and the counters at 9 sent and 16,191 skipped;
* the frame past 16,384, with 5 oversize segments sent and 16,384 skipped;
* eight pairs of segments sharing a store row at the fast pxclk, each pair
  the last two slots of a frame that ends in a one-beat slot, so that the
  second read overtakes the first write-back.

``collision`` gains four such pairs at the normal pxclk (frames of 10, 20,
32 and 10 segments: the upper half of row 0, the row boundary at 16 and
lane 15). The watchdog of ``oversize`` is 3 ms scaled by the store size
(6 ms), a time bound and not a check; the run ends at 4.595 ms. Every other
run keeps its 0.2-ms watchdog. ``regs`` and every run's start-up check the
part's ``ID``. ``workload`` is unchanged, with its seed and plusargs.

Runs
----

``signoff run signoff/longridge_dptx_uhd.toml --only lock,design,bench``
and the same on ``signoff/longridge_dptx.toml`` both passed, 12 runs of 12,
on the RTL and benches of commit 3bb4ae6. The runs were then repeated one at
a time from sign-off's own command files on an idle machine:

=============== =============== ==============
Run             Derivative (s)  Base part (s)
=============== =============== ==============
oversize        134.1           55.7
all twelve      142.3           63.7
=============== =============== ==============

Sign-off advises 40 s for all runs together, and neither part meets it. The
simulator evaluates about 40 us of design time a second, and the send-all
frame over the whole store is 3.5 ms of line time, since every segment goes
over the line. That frame alone costs about 88 s in the derivative. The
base part's own ``oversize`` (an 8,192-segment send-all frame) already took
56 s. Running the 3840x2160 and oversize frames at a faster pxclk would save
at most about 20 s and was not done.

Faults
------

``signoff run signoff/longridge_dptx_uhd.toml --only faults`` passed, 8 of
8, in 2,147 s, with no layout needed:

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Caught by
   * - ``uhd_sram_select_one_bit_low``
     - SRAM select one bit lower
     - oversize (3840x2160 frame)
   * - ``uhd_lane_from_low_bits``
     - lane from ``s1_seg[2:0]``
     - collision, bubbles, regs, oversize
   * - ``uhd_oversize_one_bit_low``
     - oversize boundary one bit lower
     - oversize
   * - ``uhd_oversize_one_bit_high``
     - oversize boundary one bit higher
     - oversize
   * - ``uhd_merge_lower_half_only``
     - the merge skips lanes 8 to 15
     - collision, regs, oversize
   * - ``uhd_row_forward_at_s3_stuck_0``
     - the store unit's ``fwd_at_s3`` at 0
     - oversize (fast row pairs)
   * - ``uhd_row_forward_into_s2_stuck_0``
     - ``s1_fwd`` at 0
     - collision, regs, oversize
   * - ``uhd_reads_base_id``
     - the derivative reads the base ID
     - every run

Not caught by a short run: a stuck forward of stage 4 into stage 3 shows
only where two slots arrive one lclk cycle apart, which needs a pxclk faster
than lclk, so only the fast row pairs of ``oversize`` catch it. Coverage and
mutants of the derivative were not run yet.

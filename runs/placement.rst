First placements at the slow corner
===================================

The complete netlist at ``PACE_DEPTH`` 12 was taken through the floorplan,
scan swap and stitching, timing-driven global placement, repair and detailed
placement (``make place``), and timed at SS in both modes with scan flops,
clock gates, 5% OCV and the specified uncertainty, on ideal clocks.

place-1
-------

lclk missed by 42 ps, about 5% of its period. The worst paths ran through the
tracker's stage 3 to stage 4 send decision (a lane select of fanout 42 into
OR trees, ending at ``u_tracker/s3_row``). pxclk moved between -237 and +156 ps
over three runs of the same netlist on another placement trial, because the
ingest CRC-16 was built as about 34 XOR levels in series and its slack
followed the placement of the beat register.

::

   max_delay/setup group lclk
   u_tracker/s3_row[96]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  712.26  754.68  -42.42 (VIOLATED)

The fix was in the RTL, while that is cheap. The CRC update became one
reduction XOR per output bit with masks computed at elaboration, and the
tracker's same-row flag, lane select and the send terms that need no
signature moved into registers one stage earlier.

place-2
-------

Every clock meets setup at SS in ``func`` after the change. ``shift`` meets
with over 5 ns to spare. The only hold misses are on the fabric stage A input
flops (-9 ps), which the clock tree and hold repair are there to fix.

=========== ============ ============ ==========
Clock       place-1 (ps) place-2 (ps) Period
=========== ============ ============ ==========
lclk        -42          +37          800
hclk        +155         +203         1,600
pxclk       +465         +530         1,667
fclk        +59          +149         1,000
=========== ============ ============ ==========

Global routing after placement leaves 182 gcell edges over the capacity that
the adjustment leaves, all with free tracks. They lie over the west half of
the signature store, where the fabric outputs run on M6 alone from stage C to
the east pins. Utilization is 52.0% at the floorplan (core 188.5 x 145.3 um)
and 56.7% after placement. Not checked at this stage: clock insertion and
skew, hold after the tree, and detailed routing.

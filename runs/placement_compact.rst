Placement of the compact outline
================================

The base part was placed in the smaller outline of release 1.4 with scan
flops, clock gates, 5% OCV and the specified uncertainties in, at SS and
with ideal clocks. The run is place-14-a, ``make place THREADS=8`` on commit
71d2a23 in the level ``longridge_dptx_compact``, about one minute. The main
line's first synthesis of the base part gave 34,572 cells (13,211 um2 with
the SRAMs) with ``PACE_DEPTH`` 12, and the floorplan stage read 6,148.4 um2
of cells and 7,209.7 um2 of SRAM on the first cut of 478 rows by 3,122 sites,
61.4% of the core. The placer saw 6,442 um2 of movable cells outside the
fences after the scan swap, and 223 um2 in each fabric-stage fence.

Nothing in the plan had to change. The pass mark of the specification's row
budget was met on the first run, so the outline stays at the first cut
(22,406 um2 of die against the 23,000-um2 goal), and detailed routing went
ahead.

Density by region
-----------------

``make region-density`` (``scripts/region_density.tcl``) reads the placed
DEF after the placement repair. A cell counts in the region that holds its
centre, the fences apart. Taps, spares, port buffers and repair buffers are
in.

.. code-block:: text

   region             open rows     cells density    fenced     cells density
   north of the band     1933.1    1203.7   62.3%       0.0       0.0    0.0%
   the band              1568.7    1073.8   68.4%    1294.8     679.5   52.5%
   south of the band     2903.7    1901.8   65.5%       0.0       0.0    0.0%
   above the store       1827.1    1278.0   69.9%       0.0       0.0    0.0%
   below the store       1805.3    1250.4   69.3%       0.0       0.0    0.0%
   store channels        1045.4     285.4   27.3%       0.0       0.0    0.0%
   pass open rows: 63.1% (cells 6993.0 um2 on 11083.4 um2), limit 70%

Every region stands under 75% and the open rows at 63.1%, against the
plan's estimate of about 68%. The strips above and below the store are the
fullest, close to 70%, since the pacing FIFO lanes spread into them from the
band and the tracker stands above the store. The check fails, as it should,
on the same DEF with every placed cell moved north of the band
(``tests/cases/region_pile.sed``: 355% there).

Congestion
----------

The congestion estimate at placement (global route at an adjustment of 0.25
on M2 to M7) had 4,152 gcell edges over the adjusted capacity by 4,528
tracks, and all of them have free tracks, so there is no overflow in the
pass mark's sense. The map (``doc/images/compact/trial/congestion.png``,
``make trial-pictures``) puts 81% of the hot gcells over the store, in
stripes one or two tracks over on M6 where the fabric bus crosses the
SRAMs. The worst spot is inside stage A's fence, two gcells at four tracks
and 14 at three where the fabric input pins enter, and about 195 gcells
stand under stores 1 and 2. The placement picture
(``doc/images/compact/trial/placement.png``) shows the pacing FIFO lanes
straddling the band between the fences and reaching the strips under the
store, and the gearbox beside the staging pair along the PHY pins.

Timing by class
---------------

Worst setup slack of each group at placement
(``build/pnr/reports/slack_func.rpt``):

======  =====  =====  =====  ============  ==============
lclk    hclk   pxclk  fclk   ``phy_hclk``  ``s_axi_hclk``
======  =====  =====  =====  ============  ==============
+93.3   +189.8 +456.1 +108.3 +657.6        +335.8
======  =====  =====  =====  ============  ==============

Every clock meets with more than 5% of its period in hand (40 ps on lclk).
The worst lclk paths by class, the launching and capturing units, show the
pacing FIFO's read multiplexer (the line control's head select into each
lane's serializer) and the framer's byte-offset packer among the hardest, as
the plan expected:

.. code-block:: text

   93.3  u_tracker -> u_tracker       u_tracker/u_store/s2_take_sram[0] -> u_tracker/u_store/s4_fwd_sig[7]
   97.4  u_linectl -> u_pacefifo2     u_linectl/head_sel[50] -> u_pacefifo2/serial[7]
  100.0  u_stagectl -> u_stagectl     u_stagectl/waddr[0] -> u_stagectl/ev_stage_err
  103.4  u_linectl -> u_pacefifo0     u_linectl/head_sel[9] -> u_pacefifo0/serial[0]
  104.6  u_framer -> u_framer         u_framer/room -> u_framer/lane_push[2]
  108.7  u_scrambler0 -> u_scrambler0 u_scrambler0/state[5] -> u_scrambler0/state_copy[2][16]
  111.7  u_linectl -> u_pacefifo3     u_linectl/head_sel[88] -> u_pacefifo3/serial[94]
  136.7  u_pacefifo2 -> u_rsenc2      u_pacefifo2/word[9] -> u_rsenc2/b1[6]
  136.8  u_linectl -> u_pacefifo1     u_linectl/head_sel[25] -> u_pacefifo1/word[15]
  hclk 189.8  u_regs -> u_regs        u_regs/hand_skip[0] -> u_regs/seg_skip[26]
  fclk 108.3  u_fabpipe -> port       u_fabpipe/u_fab_c/out_data[499] -> fab_out_data[499]

The read multiplexer's four lanes land within 40 ps of each other, so the
lanes' spread across the band costs no lane more than the others. The
placement stage writes this table as ``reports/classes_func.rpt``. Its
first version took every group's paths for each clock, and it was read
again with the paths split by the endpoint's clock, as the stage now does;
the figures above are from that reading.

Routed result
-------------

With the pass mark met, the same commit's flow ran on to the routed layout
(``make gds THREADS=8``, 4 min 20 s to GDS). The timing ECO stage's own
reports, on the extracted layout, give setup +57.0 ps at SS and hold
+9.0 ps at FF, no detailed-route violation, and forwarded clocks that rise
at 294.3 ps (``phy_hclk``) and 256.8 ps (``s_axi_hclk``) at SS against the
377-ps bound, stretched by -0.7/+2.9 ps and -0.4/+1.2 ps at SS/FF. The
sign-off figures of that layout are in the run table (run signoff-12).

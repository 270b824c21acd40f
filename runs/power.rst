Power
=====

Release 1.1
-----------

Release 1.1 draws 98.47 mW at TT on the bench's ``workload`` run. The figure
is the sign-off command's, from the release run signoff-5 of commit cdb939b,
whose layout and power figure are those of signoff-4. The tables below take
it apart. ``make power-record`` wrote them with ``scripts/power_breakdown.py``
from the run's table of instance power (internal, switching and leakage of all
349,650 instances, fillers included), the routed layout (DEF), a trace of that
layout's clock nets, and a simulation of the release RTL on the same run::

   make power-record POWER_INSTANCES=<release build>/signoff/longridge_dptx-eco/power/instances.tsv \
                     POWER_DEF=<release build>/eco/pnr/eco.def

The instance table adds up to 78.47 mW. The limits of the specification add
a fixed 2.0 mW to each of the ten SRAMs, 20.0 mW in all, which no activity
changes. The script's sums meet every power figure of the sign-off report to
the microwatt (``power_mw``, internal, switching, leakage, clock, sequential,
combinational and macro), so the split below is the sign-off figure's own.

By component
~~~~~~~~~~~~

The clock network is every cell that drives a clock net: the tree's buffers
and inverters, the three clock gates of ``u_fabpipe``, and the clock muxes,
divider buffer and forwarded-clock buffers of ``u_clkrst``.

=============  ======  ========  =========  =======  ======  ======
component      cells   internal  switching  leakage  fixed   total
=============  ======  ========  =========  =======  ======  ======
SRAM           10      43.480    0.070      1.289    20.000  64.838
clock network  334     1.495     5.024      0.001    0.000   6.520
sequential     13141   18.998    1.147      0.005    0.000   20.149
combinational  40626   1.736     5.210      0.013    0.000   6.959
physical       295539  0.000     0.000      0.000    0.000   0.000
total          349650  65.708    11.451     1.307    20.000  98.466
=============  ======  ========  =========  =======  ======  ======

All figures are in mW. Two thirds of the power is in the SRAMs, and almost
all of the flops' 20.1 mW is internal power, which a flop draws on every
clock edge whether or not its value changes.

By unit
~~~~~~~

A unit is the first level of the instance name. Cells with a flat name are
counted as ``top level`` (glue logic, repair and hold buffers) or ``port
buffers``, and every clock-network buffer or inverter that the tree builder
or the repair inserted is counted as ``clock tree``, whatever its
name. The last column is the share of flop loads, defined under Counting.

============  ======  ========  =========  =======  =====  ======  =====  ==========  =========
unit          cells   internal  switching  leakage  fixed  total   flops  flop power  loads (%)
============  ======  ========  =========  =======  =====  ======  =====  ==========  =========
u_clkrst      122     0.038     0.023      0.000    0.000  0.062   15     0.023       8.68
u_fabpipe     3989    2.362     1.782      0.002    0.000  4.146   1635   2.746       37.32
u_framer      6184    2.751     0.656      0.001    0.000  3.409   1592   2.680       10.49
u_gearbox     426     0.175     0.051      0.000    0.000  0.226   136    0.168       48.54
u_ingest      1006    0.230     0.192      0.000    0.000  0.423   149    0.208       41.48
u_linectl     823     0.448     0.072      0.001    0.000  0.520   270    0.448       5.64
u_pacefifo0   5981    2.515     0.168      0.001    0.000  2.684   1712   2.496       2.85
u_pacefifo1   5966    2.509     0.110      0.001    0.000  2.620   1712   2.484       2.85
u_pacefifo2   5970    2.511     0.138      0.001    0.000  2.649   1712   2.497       2.84
u_pacefifo3   5969    2.510     0.118      0.001    0.000  2.628   1712   2.484       2.85
u_regs        1461    0.256     0.011      0.001    0.000  0.267   296    0.254       0.01
u_rsenc0      475     0.261     0.155      0.000    0.000  0.417   80     0.213       49.74
u_rsenc1      468     0.257     0.127      0.000    0.000  0.385   80     0.207       49.70
u_rsenc2      476     0.257     0.128      0.000    0.000  0.386   80     0.206       49.69
u_rsenc3      457     0.259     0.126      0.000    0.000  0.385   80     0.207       49.65
u_scrambler0  1199    0.383     0.138      0.000    0.000  0.521   224    0.364       9.08
u_scrambler1  1236    0.385     0.139      0.000    0.000  0.525   224    0.365       9.11
u_scrambler2  1191    0.381     0.126      0.000    0.000  0.507   224    0.361       9.09
u_scrambler3  1184    0.381     0.125      0.000    0.000  0.505   224    0.361       9.08
u_segbuf      830     20.030    0.084      0.516    8.000  28.629  100    0.098       0.15
u_stage0      141     5.068     0.122      0.129    2.000  7.318   0      0.000       n/a
u_stage1      87      5.061     0.022      0.129    2.000  7.211   0      0.000       n/a
u_stagectl    59      0.023     0.011      0.000    0.000  0.034   10     0.023       30.00
u_tracker     3483    14.708    0.005      0.518    8.000  23.231  874    1.258       0.05
clock tree    324     1.477     5.012      0.001    0.000  6.490   0      0.000       n/a
top level     3121    0.167     0.762      0.003    0.000  0.931   0      0.000       n/a
port buffers  1483    0.306     1.049      0.001    0.000  1.357   0      0.000       n/a
physical      295539  0.000     0.000      0.000    0.000  0.000   0      0.000       n/a
============  ======  ========  =========  =======  =====  ======  =====  ==========  =========

The four pacing FIFOs hold 6,848 flops, over half of the lclk flops, and
draw 10.0 mW in them while loading a new value on under 3% of edges.

By clock domain
~~~~~~~~~~~~~~~

Each flop's clock was found by tracing the layout's nets forward from the
clock roots of the functional constraints (the ports, and ``u_buf`` of the
divider for hclk) through buffers, inverters, muxes and clock gates. The
trace was compared once with the timer (``all_registers -clock`` on the
routed netlist with the same constraints), and all 13,141 flops were in the
same domain. Combinational cells are not split by domain. The SRAM column is
the clock-pin power from the Liberty energies below, at each pin's edge rate.

=====  =====  ==========  =============  ===============  ===========  =========
clock  flops  flop power  clock network  SRAM clock pins  edges (MHz)  loads (%)
=====  =====  ==========  =============  ===============  ===========  =========
lclk   10896  16.786      5.558          33.625           1250         5.71
hclk   395    0.363       0.189          3.362            625          16.72
pxclk  213    0.252       0.144          6.458            600          29.06
fclk   1637   2.749       0.629          0.000            1000         37.28
=====  =====  ==========  =============  ===============  ===========  =========

By SRAM
~~~~~~~

==============================  ==================  ========  =========  =======  =====  =====  ==========
instance                        cell                internal  switching  leakage  fixed  total  clock pins
==============================  ==================  ========  =========  =======  =====  =====  ==========
u_segbuf/u_seg0/u_ram           fakeregfile_128x64  4.979     0.018      0.129    2.000  7.126  4.977
u_segbuf/u_seg1/u_ram           fakeregfile_128x64  4.979     0.016      0.129    2.000  7.124  4.977
u_segbuf/u_seg2/u_ram           fakeregfile_128x64  4.979     0.004      0.129    2.000  7.111  4.977
u_segbuf/u_seg3/u_ram           fakeregfile_128x64  4.979     0.002      0.129    2.000  7.110  4.977
u_stage0/u_sram                 fakeregfile_64x64   5.058     0.016      0.129    2.000  7.202  5.044
u_stage1/u_sram                 fakeregfile_64x64   5.058     0.013      0.129    2.000  7.199  5.044
u_tracker/g_sig[0].u_sig/u_ram  fakeram_256x128     3.363     0.000      0.129    2.000  5.492  3.362
u_tracker/g_sig[1].u_sig/u_ram  fakeram_256x128     3.362     0.000      0.129    2.000  5.491  3.362
u_tracker/g_sig[2].u_sig/u_ram  fakeram_256x128     3.362     0.000      0.129    2.000  5.491  3.362
u_tracker/g_sig[3].u_sig/u_ram  fakeram_256x128     3.362     0.000      0.129    2.000  5.491  3.362
==============================  ==================  ========  =========  =======  =====  =====  ==========

The next table gives, for each SRAM clock pin, the share of its edges on
which the port is enabled (``ce_in`` of the signature stores, ``wen_in`` on
``wclk`` and ``ren_in`` on ``rclk`` of the segment buffer and staging), and
what the views would charge less if the pin saw only the enabled edges.

==============================  ====  =====  ======  ===========  =====  ==============
instance                        pin   clock  enable  enabled (%)  power  saved if gated
==============================  ====  =====  ======  ===========  =====  ==============
u_segbuf/u_seg0/u_ram           rclk  lclk   ren_in  21.2         3.362  2.650
u_segbuf/u_seg0/u_ram           wclk  pxclk  wen_in  44.1         1.615  0.902
u_segbuf/u_seg1/u_ram           rclk  lclk   ren_in  21.2         3.362  2.650
u_segbuf/u_seg1/u_ram           wclk  pxclk  wen_in  44.1         1.615  0.902
u_segbuf/u_seg2/u_ram           rclk  lclk   ren_in  21.8         3.362  2.630
u_segbuf/u_seg2/u_ram           wclk  pxclk  wen_in  44.1         1.615  0.902
u_segbuf/u_seg3/u_ram           rclk  lclk   ren_in  21.8         3.362  2.630
u_segbuf/u_seg3/u_ram           wclk  pxclk  wen_in  44.1         1.615  0.902
u_stage0/u_sram                 rclk  hclk   ren_in  100.0        1.681  0.000
u_stage0/u_sram                 wclk  lclk   wen_in  50.0         3.362  1.681
u_stage1/u_sram                 rclk  hclk   ren_in  100.0        1.681  0.000
u_stage1/u_sram                 wclk  lclk   wen_in  50.0         3.362  1.681
u_tracker/g_sig[0].u_sig/u_ram  clk   lclk   ce_in   0.7          3.362  3.340
u_tracker/g_sig[1].u_sig/u_ram  clk   lclk   ce_in   0.0          3.362  3.362
u_tracker/g_sig[2].u_sig/u_ram  clk   lclk   ce_in   0.0          3.362  3.362
u_tracker/g_sig[3].u_sig/u_ram  clk   lclk   ce_in   0.0          3.362  3.362
==============================  ====  =====  ======  ===========  =====  ==============

The SRAM views and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In all three SRAM views a clock pin charges 1.345 pJ on its rising edge and
1.345 pJ on its falling edge, at any slew, with no ``when`` condition. An
enabled and a disabled cycle therefore cost the same 2.69 pJ, which is 3.36 mW
on a pin at 1.25 GHz. Every other input pin charges 0.013 pJ a transition, and
each SRAM leaks 128.9 uW. The clock pins draw 43.4 mW, which is 97% of the
SRAMs' instance power and 67% of their power with the fixed 20 mW.

If each SRAM clock pin saw only its enabled edges, these views would charge
31.0 mW less, a third of the total: 13.4 mW on the signature stores, of
which only ``g_sig[0]`` is enabled at all in this run, 14.2 mW on the segment
buffer and 3.4 mW on the staging writes (staging reads are enabled on every
hclk edge). All of that saving rests on the views charging the clock pin on
every edge. A compiled memory spends nearly all of its access energy on
enabled cycles and only a little, for its clock buffers and control, on a
disabled one, so in silicon the same gates would save that little per
disabled edge. The views give no figure for it, so an SRAM gating saving
measured on them is a saving on these views and not an estimate for
silicon. The flops' own clock power (about 1.5 uW a flop at 1.25 GHz) is
charged on every edge too, but by characterized standard-cell views, so a
saving from gating flop clocks does not rest on the same assumption.

Counting
~~~~~~~~

The enables and clock edges come from the release RTL (cdb939b with
``eco/rtl.patch``, and the bench with ``eco/tb.patch``) run in the simulator
with ``tests/power_monitor.sv`` as a second top. The monitor binds a counter
to every SRAM port, which reads the enable on the port's own clock edge as
the SRAM model does, and counts the edges of each clock. The window starts at
the workload's own measurement start (5,299.1 ns) and runs to the end of the
run (22,689.7 ns), 21,738 lclk cycles. Its last 235 ns are the drain after
the last frame.

A flop's loads are counted from the simulator's activity file (SAIF) of the
same window. Every flop of the layout is named after its RTL register bit,
and all 13,141 were found in the file. The toggle count of that bit is the
number of edges on which the flop took a new value, since a flop changes at
most once per edge of its clock. The simulator's command line for these runs
is ``SIM_POWER`` in ``tools/tools.mk``. The share in the tables is the sum of these
counts over a unit's flops, divided by the sum of their clock's edges in the
window. A flop that reloads the value it holds is not counted.

The script fails on a line of the instance table that it cannot read, on a
table whose instances differ from the layout's, on an instance it cannot
place in a unit, and on a flop without a clock. ``make test-power-record``
shows it on three bad tables:

::

   pass: cut_in_row.tsv refused: power_breakdown: FAIL: .../cut_in_row.tsv: line 174826 is cut short (no line end)
   pass: cut_after_row.tsv refused: power_breakdown: FAIL: .../cut_after_row.tsv: 174826 instances of the layout are missing and 0 are not in it, ...
   pass: power_bad_number.tsv refused: power_breakdown: FAIL: tests/cases/power_bad_number.tsv: line 4 has a field that is not a number

Not checked: the sign-off figure averages the whole run, reset and startup
included (22,689.7 ns), while the shares above describe the window. The
SRAM clock-pin power depends only on edge rates, which are the same in both.
The activity is that of the RTL, so the netlist's glitches are not seen.

Held frames
~~~~~~~~~~~

No run of the bench is written to hold a frame unchanged for long. The
``collision`` run comes closest. After two frames of six segments with two
changed segments each, it changes one segment and sends five frames of the
same content, in which refresh sends one or two segments a frame, then turns
refresh off and repeats the frame twice more with nothing sent (frames 7 and 8, from 12,389.6 ns to
the end at 16,593.7 ns, 5,255 lclk cycles). ``sendall`` and ``reset_pxrst``
also repeat frames, between send-all requests and resets. In every run the
source still streams each frame into the segment buffer, and the frames are
a quarter of the workload's, with idle gaps between them.

``make power-still`` gives the power of a layout on that run with the
project's own script, ``scripts/power_run.tcl``. It maps the RTL run's
activity onto the layout (each flop's output takes its RTL register bit, each
cell that the RTL instantiates by name takes its own pins, and each port its
own), reads it with ``read_saif``, reads the layout's TT extraction and
reports power; the timer propagates the activity of the other nets. It fails
if any entry of the mapped SAIF finds no pin. ``make power-run-workload``
runs the same on the workload, which measures how far the script lies from
the sign-off figure on the 1.1 layout:

=============  ========  ==========  ==========
group          sign-off  own script  difference
=============  ========  ==========  ==========
sequential     20.149    21.485      +1.336
combinational  6.959     11.670      +4.711
clock          6.520     6.826       +0.306
macro          64.838    64.768      -0.070
total          98.466    104.751     +6.285
=============  ========  ==========  ==========

The script reads 6.4% high, mostly in combinational logic, whose activity
the timer propagates from the flop outputs instead of taking it from a
simulation of the netlist. On the same layout it gives 103.07 mW for the
whole ``collision`` run and 102.70 mW for its last two frames, against
104.75 mW for the workload. A held frame thus saves about 2 mW on release
1.1, since the SRAM clock pins, the fixed SRAM power, the flops' clocks and
the tree run at full rate whatever the content, and the line keeps sending
at its full rate. The held window is shorter than 20,000 lclk cycles, and the
offset against sign-off was measured on the workload only.

Release 1.2
-----------

Release 1.2 gates every SRAM clock with its access enable and every pacing
FIFO entry group with its write select (specification, Clock gating), and
was laid out anew with 540 spare cells. The figures come from the sign-off
power check of run signoff-8 (layout of commit aa70a8a), taken apart by
``make power-record POWER_REV=aa70a8a``, whose sums again equal sign-off's
figures to the microwatt. The shares come from the simulator's run of that
commit's RTL over the same window as for release 1.1.

Before and after
~~~~~~~~~~~~~~~~

==================================  ===========  ===========  ========
mW, TT, ``workload``                Release 1.1  Release 1.2  change
==================================  ===========  ===========  ========
SRAM clock pins                     43.4         12.5         -30.9
SRAM other internal, switching,     1.4          1.4          0.0
leakage
SRAM allowance (10 x 2 mW)          20.0         20.0         0.0
sequential                          20.1         11.9         -8.2
clock network                       6.5          5.0          -1.5
combinational                       7.0          7.1          +0.1
total (``power_mw``)                98.5         58.0         -40.5
==================================  ===========  ===========  ========

By domain, the lclk flops fall from 16.8 to 8.7 mW and the lclk tree from
5.6 to 4.1 mW, and the SRAM clock pins on lclk from 33.6 to 6.3 mW and on
pxclk from 6.5 to 2.9 mW. hclk and fclk are unchanged. By unit, each pacing
FIFO lane falls from about 2.5 to 0.61 mW, the tracker (the signature
store) from 23.2 to 9.8 mW and the segment buffer from 28.6 to 14.6 mW. The
staging SRAMs change least, because their reads are enabled on every hclk
edge and their writes on every other lclk edge.

Of the 13,141 registers, the 6,336 pacing FIFO entry flops (48%) are now
gated, beside the 1,632 fabric data flops that were gated already, so 61%
of the flops sit behind a gate. Of the SRAM clock edges, the gates block
99.3% on the signature stores (100% on three of them), 55.9% of the segment
buffer's write edges, 78.5% of its read edges, 50% of the staging write
edges and none of the staging reads. Clock power in all (SRAM clock pins,
the tree, and the flops' own clock pins at about 1.5 uW a flop on every
edge that reaches them) falls by this estimate from about 68 to about
25 mW.

Most of this rests on the SRAM views, which charge 1.345 pJ on each clock
edge whether or not the SRAM is enabled: 30.9 mW of the 40.5 mW saved is
SRAM clock-pin energy on edges that the gates now block. A compiled memory
draws little on a disabled cycle, so on silicon that part of the saving
would be small, and the release 1.1 figure would itself have been lower.
The 8.2 mW saved on the flops and the 1.5 mW on the tree rest on the
characterized standard-cell views.

The gates cost 116.0 um2 of cell area (403 gates, the fabric's three
included) and 6.0 uW of leakage, and draw 0.30 mW in all. The feedback
multiplexers that they replace were 6,336 cells and their buffering. The
480 spares cost 52.9 um2 and 0.05 uW of leakage, and draw 0.045 mW, all in
the 30 spare flops' clock pins. The next saving is limited by the staging SRAMs
(11.1 mW with their allowance, enabled on nearly every edge), the fixed
allowance of 20 mW, the fabric pass-through (4.1 mW, loaded on 37% of fclk
edges) and the framer (3.5 mW).

Trial clock trees
~~~~~~~~~~~~~~~~~

The plan was judged on a trial tree of the first gated netlist before it was
fixed, as the specification's clock gating section sets out:

=======================================  ================  ============  =============
Tree                                      lclk at SS (ps)   lclk skew     setup / hold
                                                                          after tree
=======================================  ================  ============  =============
Gates hung on the leaves' input nets      204 to 351        147 ps        +4.7 / +2.8
after the tree (tree-trial-1)
Late gates lifted a level a round         174 to 591        418 ps        -61.9 / -334.9
(tree-trial-2), stopped
Gates as sinks of the tree builder        272 to 297        25 ps         +16.5 / +7.8
(layout-1.2a, kept)
=======================================  ================  ============  =============

The release's layout (run signoff-8) keeps that plan, with 16-cell spare
islands and the forwarded clock buffers chosen for duty (specification,
Clock transition). On it, with extracted wires, the own clock check gives
lclk 290.4 to 321.0 ps at SS (skew 30.5 ps, the latest sink an SRAM read
clock), hclk 294.4 to 312.7 ps, and every clock pin, gate pins included,
within the 80-ps transition limit (60.7 ps at worst). ``make
check-gate-enables`` gives the worst enable slack at SS: 173.0 ps in
``func`` (the store gate ``g_sig[1]``) and 5.9 ns in ``shift``, where
``scan_en`` holds every gate open.

Held frames on release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-still`` on the layout of run signoff-8 gives 59.85 mW for the
whole ``collision`` run and 58.49 mW for its last two held frames (from
12,389.6 ns, ``POWER_RUN_FROM_PS=12389600``), against 64.72 mW for the
workload by the same script, which reads 11.6% above sign-off's 57.98 mW on
this layout (6.4% on release 1.1). A held frame now draws about 6 mW less
than the workload, against about 2 mW less on release 1.1, since the store
and segment buffer SRAMs and the pacing FIFO see fewer enabled edges, while
the line, the staging SRAMs and the tree still run at full rate. The held
window is shorter than 20,000 lclk cycles, and the script's offset from
sign-off was measured on the workload only.

Tables of release 1.2
~~~~~~~~~~~~~~~~~~~~~

.. written by scripts/power_breakdown.py from build/signoff/longridge_dptx/power/instances.tsv

Power by component (mW):

=============  ======  ========  =========  =======  ======  ======
component      cells   internal  switching  leakage  fixed   total
=============  ======  ========  =========  =======  ======  ======
SRAM           10      12.575    0.071      1.289    20.000  33.935
clock network  1010    1.673     3.321      0.009    0.000   5.003
sequential     13171   10.902    1.023      0.006    0.000   11.930
combinational  30023   1.804     5.291      0.015    0.000   7.110
physical       261524  0.000     0.000      0.000    0.000   0.000
total          305738  26.954    9.706      1.319    20.000  57.979
=============  ======  ========  =========  =======  ======  ======

Power by unit (mW), with the share of flops loading a new value per clock edge:

============  ======  ========  =========  =======  =====  ======  =====  ==========  =========
unit          cells   internal  switching  leakage  fixed  total   flops  flop power  loads (%)
============  ======  ========  =========  =======  =====  ======  =====  ==========  =========
u_clkrst      118     0.042     0.033      0.000    0.000  0.075   15     0.023       8.68
u_fabpipe     3392    2.403     1.707      0.004    0.000  4.114   1635   2.649       37.32
u_framer      6480    2.768     0.714      0.002    0.000  3.484   1592   2.687       10.49
u_gearbox     428     0.175     0.052      0.000    0.000  0.227   136    0.170       48.54
u_ingest      1048    0.234     0.230      0.000    0.000  0.464   149    0.213       41.48
u_linectl     834     0.445     0.069      0.001    0.000  0.514   270    0.443       5.64
u_pacefifo0   2835    0.509     0.101      0.002    0.000  0.611   1712   0.436       2.85
u_pacefifo1   2831    0.511     0.121      0.002    0.000  0.634   1712   0.443       2.85
u_pacefifo2   2832    0.514     0.118      0.002    0.000  0.634   1712   0.445       2.84
u_pacefifo3   2834    0.514     0.098      0.002    0.000  0.614   1712   0.437       2.85
u_regs        1511    0.255     0.013      0.000    0.000  0.268   296    0.253       0.01
u_rsenc0      458     0.259     0.120      0.000    0.000  0.379   80     0.208       49.74
u_rsenc1      453     0.257     0.118      0.000    0.000  0.375   80     0.207       49.70
u_rsenc2      455     0.259     0.135      0.000    0.000  0.394   80     0.209       49.69
u_rsenc3      469     0.260     0.163      0.000    0.000  0.423   80     0.214       49.65
u_scrambler0  1200    0.380     0.122      0.000    0.000  0.502   224    0.362       9.08
u_scrambler1  1187    0.384     0.125      0.000    0.000  0.509   224    0.363       9.11
u_scrambler2  1206    0.385     0.134      0.000    0.000  0.519   224    0.364       9.09
u_scrambler3  1216    0.389     0.143      0.001    0.000  0.533   224    0.369       9.08
u_segbuf      849     5.956     0.093      0.516    8.000  14.565  100    0.098       0.15
u_stage0      133     3.371     0.113      0.129    2.000  5.613   0      0.000       n/a
u_stage1      76      3.363     0.020      0.129    2.000  5.512   0      0.000       n/a
u_stagectl    56      0.023     0.011      0.000    0.000  0.035   10     0.023       30.00
u_tracker     4233    1.295     0.005      0.520    8.000  9.820   874    1.270       0.05
clock tree    600     1.400     3.288      0.003    0.000  4.691   0      0.000       n/a
top level     4517    0.252     0.845      0.002    0.000  1.099   0      0.000       n/a
port buffers  1483    0.308     1.015      0.002    0.000  1.325   0      0.000       n/a
spare cells   480     0.045     0.000      0.000    0.000  0.045   30     0.045       0.00
physical      261524  0.000     0.000      0.000    0.000  0.000   0      0.000       n/a
============  ======  ========  =========  =======  =====  ======  =====  ==========  =========

Power by clock domain (mW): flops, clock network and SRAM clock pins:

=====  =====  ==========  =============  ===============  ===========  =========
clock  flops  flop power  clock network  SRAM clock pins  edges (MHz)  loads (%)
=====  =====  ==========  =============  ===============  ===========  =========
lclk   10926  8.657       4.071          6.276            1250         5.70
hclk   395    0.365       0.221          3.362            625          16.72
pxclk  213    0.257       0.107          2.851            600          29.06
fclk   1637   2.651       0.605          0.000            1000         37.28
=====  =====  ==========  =============  ===============  ===========  =========

Power by SRAM (mW):

==============================  ==================  ========  =========  =======  ==============  =====  ==========  ==============
instance                        cell                internal  switching  leakage  fixed (limits)  total  clock pins  clock pins (%)
==============================  ==================  ========  =========  =======  ==============  =====  ==========  ==============
u_segbuf/u_seg0/u_ram           fakeregfile_128x64  1.458     0.018      0.129    2.000           3.605  1.425       40
u_segbuf/u_seg1/u_ram           fakeregfile_128x64  1.458     0.015      0.129    2.000           3.603  1.425       40
u_segbuf/u_seg2/u_ram           fakeregfile_128x64  1.458     0.005      0.129    2.000           3.592  1.445       40
u_segbuf/u_seg3/u_ram           fakeregfile_128x64  1.458     0.003      0.129    2.000           3.590  1.445       40
u_stage0/u_sram                 fakeregfile_64x64   3.359     0.015      0.129    2.000           5.503  3.362       61
u_stage1/u_sram                 fakeregfile_64x64   3.359     0.014      0.129    2.000           5.503  3.362       61
u_tracker/g_sig[0].u_sig/u_ram  fakeram_256x128     0.023     0.000      0.129    2.000           2.152  0.023       1
u_tracker/g_sig[1].u_sig/u_ram  fakeram_256x128     0.000     0.000      0.129    2.000           2.129  0.000       0
u_tracker/g_sig[2].u_sig/u_ram  fakeram_256x128     0.000     0.000      0.129    2.000           2.129  0.000       0
u_tracker/g_sig[3].u_sig/u_ram  fakeram_256x128     0.000     0.000      0.129    2.000           2.129  0.000       0
==============================  ==================  ========  =========  =======  ==============  =====  ==========  ==============

SRAM clock pins: edges that reach the pin and enabled edges, as shares of the clock's edges, and Liberty energy (pJ per edge, rise and fall alike):

==============================  ====  =====  ======  =========  ===========  ==========  ===========  =====  ==============
instance                        pin   clock  enable  reach (%)  enabled (%)  pJ enabled  pJ disabled  power  saved if gated
==============================  ====  =====  ======  =========  ===========  ==========  ===========  =====  ==============
u_segbuf/u_seg0/u_ram           rclk  lclk   ren_in  21.2       21.2         1.345       1.345        0.713  0.000
u_segbuf/u_seg0/u_ram           wclk  pxclk  wen_in  44.1       44.1         1.345       1.345        0.713  0.000
u_segbuf/u_seg1/u_ram           rclk  lclk   ren_in  21.2       21.2         1.345       1.345        0.713  0.000
u_segbuf/u_seg1/u_ram           wclk  pxclk  wen_in  44.1       44.1         1.345       1.345        0.713  0.000
u_segbuf/u_seg2/u_ram           rclk  lclk   ren_in  21.8       21.8         1.345       1.345        0.733  0.000
u_segbuf/u_seg2/u_ram           wclk  pxclk  wen_in  44.1       44.1         1.345       1.345        0.713  0.000
u_segbuf/u_seg3/u_ram           rclk  lclk   ren_in  21.8       21.8         1.345       1.345        0.733  0.000
u_segbuf/u_seg3/u_ram           wclk  pxclk  wen_in  44.1       44.1         1.345       1.345        0.713  0.000
u_stage0/u_sram                 rclk  hclk   ren_in  100.0      100.0        1.345       1.345        1.681  0.000
u_stage0/u_sram                 wclk  lclk   wen_in  50.0       50.0         1.345       1.345        1.681  0.000
u_stage1/u_sram                 rclk  hclk   ren_in  100.0      100.0        1.345       1.345        1.681  0.000
u_stage1/u_sram                 wclk  lclk   wen_in  50.0       50.0         1.345       1.345        1.681  0.000
u_tracker/g_sig[0].u_sig/u_ram  clk   lclk   ce_in   0.7        0.7          1.345       1.345        0.023  0.000
u_tracker/g_sig[1].u_sig/u_ram  clk   lclk   ce_in   0.0        0.0          1.345       1.345        0.000  0.000
u_tracker/g_sig[2].u_sig/u_ram  clk   lclk   ce_in   0.0        0.0          1.345       1.345        0.000  0.000
u_tracker/g_sig[3].u_sig/u_ram  clk   lclk   ce_in   0.0        0.0          1.345       1.345        0.000  0.000
==============================  ====  =====  ======  =========  ===========  ==========  ===========  =====  ==============

Against the sign-off figures (mW):

======================  ========  =========  ==========
figure                  sign-off  breakdown  difference
======================  ========  =========  ==========
power_mw                57.979    57.979     0.000
internal_power_mw       26.954    26.954     0.000
switching_power_mw      9.706     9.706      0.000
leakage_power_mw        1.319     1.319      0.000
clock_power_mw          5.003     5.003      0.000
sequential_power_mw     11.930    11.930     0.000
combinational_power_mw  7.110     7.110      0.000
macro_power_mw          33.935    33.935     0.000
======================  ========  =========  ==========

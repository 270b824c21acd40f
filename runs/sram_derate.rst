SRAM derate from the kit's corner spread
========================================

The SRAM and register-file views of the kit exist at TT (0.7 V, 25 C) only,
and both modes timed them at SS with a late derate of 1.10 and an early one
of 0.90. The kit's own registers move far more than that between corners.

Derivation
----------

``scripts/sram_derate.py`` reads the clock-to-output tables (``cell_rise``
and ``cell_fall`` of the ``rising_edge`` arcs) of ``DFFHQNx1_ASAP7_75t_R``
and ``SDFHx1_ASAP7_75t_R`` in the kit's RVT Liberty at SS, TT and FF and
divides them point by point:

.. code-block:: text

   kit spread of clock-to-output (DFFHQNx1_ASAP7_75t_R, SDFHx1_ASAP7_75t_R):
     SS/TT 1.414 to 1.585, FF/TT 0.673 to 0.731, 196 table points

The SRAM views' delays now take the widest ratio on top of the standard
cells' derate, late 1.585 x 1.05 = 1.664 (set to 1.67) and early
0.673 x 0.95 = 0.639 (set to 0.63), and their setup checks grow by 1.585
(set to 1.59, ``-cell_check``). A sign-off timing report shows the SRAM
read at 364.1 ps at SS (218 ps in the view) and the store SRAMs' setup time at
79.5 ps (50 ps). Their hold checks keep the view's 50 ps, since a register's
hold tables change sign between corners and give no ratio. The own check
``sram-derate`` holds both modes' SDCs to the spread, and its bad case, the
old 1.10, fails on it.

The old layouts under the new derate
------------------------------------

Timed at SS with the new constraints and the own checks' extraction, before
any new layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst setup, old derate
     - Worst setup, new derate
     - Path
   * - Base part, compact (signoff-12's DEF)
     - +64.4 ps (sign-off)
     - -40.1 ps
     - store SRAM 0's read into ``u_tracker/u_store/s4_fwd_sig[5]``
   * - Derivative, 1.5 GHz (signoff-11's DEF)
     - +7.7 ps (sign-off)
     - -115.1 ps
     - store SRAM 3's read into ``u_tracker/u_store/s4_fwd_sig[2]``

In both the SRAM was clocked 64 to 80 ps after the flop that takes its
read data, since the tree builder balances each SRAM's clock gate with the
flops and the gate and its buffer come after it. The writes into the store
had over 200 ps in hand in the base part and 63 ps in the derivative.

New layouts
-----------

Both levels were laid out again from the mended RTL with the new
constraints, at eight threads. The flow's estimates after routing (ECO
stage, commit 72f5944 for the first three rows):

.. list-table::
   :header-rows: 1

   * - Level
     - Store clock lift
     - Setup, SS
     - Hold, FF
   * - Base part, compact
     - 0
     - +50.4 ps
     - +8.2 ps
   * - Derivative, 1.5 GHz, six threads
     - 0
     - +4.4 ps
     - +9.4 ps
   * - Derivative, 1.5 GHz
     - 1
     - +6.7 ps
     - +7.6 ps

The worst paths were the store reads into ``s4_fwd_sig``. With the
forwarded clocks chosen by their rise in ``func`` (commit bcb5e3c,
``runs/forward_1500.rst``) the derivative gave +15.8 ps with its store
gates on their leaf nets and +13.6 ps with them one net up, whose gate
clock pins then saw 102 ps of slew, so no level lifts them.

Sign-off's figures of the layouts of commit bcb5e3c:

.. list-table::
   :header-rows: 1

   * - Level, run
     - Setup, SS
     - Worst SRAM-launched path
     - Hold, FF
   * - Base part, compact, signoff-14
     - +32.0 ps (the link reset synchronizer into the hclk divider)
     - +35.6 ps, store SRAM 0 into ``s4_fwd_sig[13]``
     - +9.7 ps
   * - Derivative, 1.5 GHz, signoff-15
     - +16.9 ps
     - +16.9 ps, store SRAM 0 into ``s3_lane_crc[1]``
     - +9.0 ps

Both meet setup with the new derate, so ``signoff/pending`` lists neither
level for it.

What the figures rest on
------------------------

Setup of every SRAM-launched path, the power of the SRAMs and the IR drop
rest on the TT views, scaled or as they are, and stay estimates.

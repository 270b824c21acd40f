Placement at 1.5 GHz
====================

Release 2.0's RTL and floorplan were placed with lclk at 666.7 ps and hclk
at 1,333.4 ps, with scan flops, clock gates, 5% OCV and the 3% setup
uncertainties in, at SS and with ideal clocks. Synthesis at the new period
gave 35,799 cells (35,615 at 800 ps) with ``PACE_DEPTH`` 12. Each run below
is ``make place THREADS=8`` on the commit named, about 70 seconds. The
figures are the worst setup slack of each group in
``build/pnr/reports/slack_func.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Run
     - lclk
     - hclk
     - pxclk
     - fclk
     - ``phy_hclk``
     - ``s_axi_hclk``
   * - place-1500-a (3e6b272)
     - +5.4
     - +144.0
     - +517.5
     - +65.5
     - +397.4
     - +132.5
   * - place-1500-b
     - +7.3
     -
     -
     -
     -
     -
   * - place-1500-c (70e2bcb)
     - +55.2
     - +159.4
     - +473.6
     - +159.9
     - +397.0
     - +176.4

Release 2.0 signed off with +48.3 ps on 800 ps, so about -81 ps was
expected at sign-off. place-1500-a, with the placement repair of release
2.0, had one lclk path under the 33 ps (5% of the period) that the plan
asks for before the tree, and nothing failed:

.. code-block:: text

   lclk 5.4   u_gearbox/rd_addr[0] (hclk) -> u_stagectl/ev_stage_err
   lclk 44.5  u_pacefifo2/word[13] -> u_rsenc2/b1[4]
   lclk 47.8  u_tracker/u_store/g_sig[2].u_sig/g_ram.u_ram -> u_tracker/u_store/s4_fwd_sig[14]
   lclk 49.1  u_tracker/u_store/g_sig[3].u_sig/g_ram.u_ram -> u_tracker/u_store/s4_fwd_sig[4]
   lclk 49.9  u_tracker/s3_crc[5] -> u_tracker/s4_send

The worst path is the staging ring's distance check, an hclk to lclk path
of one lclk period through a 6-bit subtract and compare. It was mapped to
four full-adder cells in RVT, 420 ps of logic, and its cells stand within
3 um of each other, so no wire limits it. Synthesis had met the period by
its own estimate, and the placement repair stopped at zero slack.

The first lever is the threshold voltage. The rule is the repair's own
choice: the placement repair aims 5% of lclk's period above zero and may
take LVT or SLVT for any cell short of that. place-1500-b gained only 2 ps,
and its worst path moved to the register unit's ``FULL_UPDATE`` load
(``u_regs/aw_word[4]`` to ``u_regs/full_update``, +7.3 ps). The repair's
own table ended at +58.7 ps, so it was legalization that took the gain
back: the cells added for the fences and the port buffers move, and the
repair timed them where they stood. place-1500-c runs the same repair once
more on the legal placement, and every group then meets with at least 5% of
its period in hand. No RTL change was needed, and none was made. The worst
lclk paths are now SRAM reads into the store's forward registers, which
release 2.0 had as its worst class too:

.. code-block:: text

   lclk 55.2  u_tracker/u_store/g_sig[2].u_sig/g_ram.u_ram -> u_tracker/u_store/s4_fwd_sig[5]
   lclk 57.4  u_tracker/u_store/g_sig[3].u_sig/g_ram.u_ram -> u_tracker/u_store/s4_fwd_sig[10]
   lclk 57.9  u_tracker/u_store/fwd_at_s3 -> u_tracker/u_store/s4_row[101]
   hclk 159.4 s_axi_araddr[7] (input) -> u_regs/r_data[29]
   fclk 159.9 u_fabpipe/u_fab_c/out_data[290] -> fab_out_data[290]

The cost of the rule: 8.2% of the placed cells are SLVT (3,367 of 40,998
instances with taps and spares) and 9.4% LVT, against 2.6% SLVT at release
2.0's sign-off and the 25% ceiling. The leakage and the hold that the
faster cells take at FF are counted in the sign-off run of the routed
layout (runs/README.rst). Useful skew was not used at placement.

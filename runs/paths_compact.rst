Worst paths by clock, compact outline, run signoff-12
=====================================================

Written by scripts/path_excerpts.py from the sign-off command's timing reports of func mode
(timing/func/SS/setup.rpt and timing/func/FF/hold.rpt), with the three largest stages of each.

Setup at SS
-----------

.. code-block:: text

   asynchronous: slack +388.6 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   u_clkrst/u_l_rst/sync_q$_DFF_PN0_
     start's output at 461.1 ps, end at 666.9 ps, 7 stages
        119.6 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
         51.8 ps  u_clkrst/load_slew13248/Y (BUFx2_ASAP7_75t_R)
         42.5 ps  u_clkrst/load_slew6492/Y (BUFx3_ASAP7_75t_R)
   path delay: slack +259.8 ps
     from u_tracker/s2_seg[6]$_DFF_P_
     to   scan_out[8]
     start's output at 99.7 ps, end at 539.2 ps, 7 stages
         99.7 ps  u_tracker/s2_seg[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         98.2 ps  load_slew6467/Y (BUFx3_ASAP7_75t_R)
         81.4 ps  rebuffer1606/Y (INVx1_ASAP7_75t_R)
   fclk: slack +87.3 ps
     from u_fabpipe/u_fab_c/out_data[62]$_DFF_P_
     to   fab_out_data[62]
     start's output at 337.7 ps, end at 556.5 ps, 3 stages
        131.6 ps  output5823/Y (BUFx3_ASAP7_75t_R)
        106.5 ps  u_fabpipe/u_fab_c/out_data[62]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         87.3 ps  u_fabpipe/u_fab_c/_0610_/Y (INVx2_ASAP7_75t_R)
   hclk: slack +105.6 ps
     from s_axi_arvalid (input port clocked by s_axi_hclk)
     to   u_regs/r_data[7]$_DFFE_PP_
     start's output at 1065.6 ps, end at 1748.4 ps, 15 stages
         76.8 ps  input5253/Y (HB1xp67_ASAP7_75t_R)
         74.2 ps  u_regs/hold10288/Y (HB3xp67_ASAP7_75t_R)
         70.9 ps  u_regs/_2279_/Y (AO332x1_ASAP7_75t_R)
   lclk: slack +64.4 ps
     from u_rsenc0/b3[4]$_SDFFE_PP0P_
     to   u_rsenc0/b1[6]$_SDFFE_PP0P_
     start's output at 411.2 ps, end at 976.3 ps, 13 stages
        106.8 ps  u_rsenc0/b3[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
         77.6 ps  u_rsenc0/remap8420/Y (XNOR2x2_ASAP7_75t_R)
         72.1 ps  u_rsenc0/remap8094/Y (XOR2x2_ASAP7_75t_R)
   phy_hclk: slack +598.5 ps
     from u_gearbox/phy_tx_data[44]$_SDFF_PP0_
     to   phy_tx_data[44]
     start's output at 436.1 ps, end at 600.3 ps, 3 stages
        107.9 ps  u_gearbox/phy_tx_data[44]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         92.4 ps  output5934/Y (BUFx2_ASAP7_75t_R)
         71.7 ps  u_gearbox/_330_/Y (INVx1_ASAP7_75t_R)
   pxclk: slack +460.2 ps
     from u_ingest/beat_data[117]$_DFFE_PP_
     to   u_segbuf/desc_crc[1][8]$_DFFE_PP_
     start's output at 325.9 ps, end at 1291.3 ps, 11 stages
        138.7 ps  u_ingest/beat_data[117]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        135.8 ps  u_ingest/hold13079/Y (HB1xp67_ASAP7_75t_R)
        129.7 ps  u_ingest/_1541_/SN (FAx1_ASAP7_75t_R)
   s_axi_hclk: slack +254.4 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   s_axi_wready
     start's output at 461.1 ps, end at 749.6 ps, 6 stages
        119.6 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
         71.4 ps  u_regs/_1352_/Y (AND3x1_ASAP7_75t_R)
         69.5 ps  u_clkrst/u_h_rst/rebuffer2551/Y (BUFx6f_ASAP7_75t_R)

Hold at FF
----------

.. code-block:: text

   asynchronous: slack +29.0 ps
     from u_clkrst/u_lrst_sync/sync_q$_DFF_P_
     to   u_clkrst/u_h_rst/meta_q$_DFF_PN0_
     start's output at 187.0 ps, end at 267.7 ps, 5 stages
         42.1 ps  u_clkrst/u_lrst_sync/hold10100/Y (HB4xp67_ASAP7_75t_R)
         37.8 ps  u_clkrst/u_lrst_sync/sync_q$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
         16.3 ps  u_clkrst/u_h_rst/hold10187/Y (HB1xp67_ASAP7_75t_R)
   fclk: slack +8.4 ps
     from u_fabpipe/u_fab_c/out_data[436]$_DFF_P_
     to   u_fabpipe/u_fab_c/out_data[493]$_DFF_P_
     start's output at 143.0 ps, end at 143.0 ps, 1 stages
         28.5 ps  u_fabpipe/u_fab_c/out_data[436]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   hclk: slack +14.7 ps
     from u_regs/seg_sent[6]$_SDFF_PP0_
     to   u_regs/refresh[2]$_SDFFE_PP0P_
     start's output at 217.0 ps, end at 217.0 ps, 1 stages
         39.7 ps  u_regs/seg_sent[6]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
   lclk: slack +9.8 ps
     from u_pacefifo2/g_entry[10].data[17]$_DFF_P_
     to   u_pacefifo2/g_entry[7].data[17]$_DFF_P_
     start's output at 188.1 ps, end at 188.1 ps, 1 stages
         37.4 ps  u_pacefifo2/g_entry[10].data[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   phy_hclk: slack +66.2 ps
     from u_gearbox/phy_tx_data[97]$_SDFF_PP0_
     to   phy_tx_data[97]
     start's output at 203.3 ps, end at 233.3 ps, 3 stages
         37.6 ps  u_gearbox/phy_tx_data[97]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         23.6 ps  output5992/Y (BUFx2_ASAP7_75t_R)
          6.3 ps  u_gearbox/_383_/Y (INVx1_ASAP7_75t_R)
   pxclk: slack +12.5 ps
     from u_clkrst/u_px_lrst_sync/meta_q$_DFF_P_
     to   u_clkrst/u_px_lrst_sync/sync_q$_DFF_P_
     start's output at 127.8 ps, end at 133.4 ps, 2 stages
         35.1 ps  u_clkrst/u_px_lrst_sync/meta_q$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
          5.6 ps  u_clkrst/u_px_lrst_sync/_05_/Y (INVx1_ASAP7_75t_R)
   s_axi_hclk: slack +94.5 ps
     from u_regs/b_resp[0]$_DFFE_PP_
     to   s_axi_bresp[0]
     start's output at 215.6 ps, end at 246.8 ps, 3 stages
         38.7 ps  u_regs/b_resp[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         24.0 ps  output5999/Y (BUFx2_ASAP7_75t_R)
          7.2 ps  u_regs/_1314_/Y (INVx1_ASAP7_75t_R)

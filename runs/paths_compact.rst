Worst paths by clock, compact outline, run signoff-14
=====================================================

Written by scripts/path_excerpts.py from the sign-off command's timing reports of func mode
(timing/func/SS/setup.rpt and timing/func/FF/hold.rpt), with the three largest stages of each.

Setup at SS
-----------

.. code-block:: text

   asynchronous: slack +357.5 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   u_clkrst/u_l_rst/sync_q$_DFF_PN0_
     start's output at 445.8 ps, end at 696.8 ps, 8 stages
        122.2 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
         41.6 ps  u_clkrst/load_slew8866/Y (BUFx5_ASAP7_75t_R)
         37.6 ps  u_clkrst/u_h_rst/rebuffer4812/Y (BUFx3_ASAP7_75t_R)
   path delay: slack +260.3 ps
     from u_tracker/s1_seg[2]$_DFFE_PP_
     to   scan_out[8]
     start's output at 117.3 ps, end at 538.6 ps, 7 stages
        117.3 ps  u_tracker/s1_seg[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         99.8 ps  u_tracker/_2345_/Y (INVx2_ASAP7_75t_R)
         90.0 ps  rebuffer1468/Y (INVx1_ASAP7_75t_R)
   fclk: slack +93.1 ps
     from u_fabpipe/u_fab_c/out_data[35]$_DFF_P_
     to   fab_out_data[35]
     start's output at 380.3 ps, end at 539.8 ps, 3 stages
        158.3 ps  u_fabpipe/u_fab_c/out_data[35]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
         80.6 ps  output6029/Y (BUFx2_ASAP7_75t_L)
         78.9 ps  u_fabpipe/u_fab_c/rebuffer2406/Y (INVx1_ASAP7_75t_SL)
   hclk: slack +190.4 ps
     from u_regs/hand_frame[0]$_SDFFE_PP0P_
     to   u_regs/frames[21]$_SDFF_PP0_
     start's output at 1231.0 ps, end at 1604.5 ps, 11 stages
         96.3 ps  u_regs/hand_frame[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
         48.5 ps  u_regs/_1793_/Y (OR2x2_ASAP7_75t_R)
         46.4 ps  u_regs/_1868_/Y (AND2x2_ASAP7_75t_R)
   lclk: slack +32.0 ps
     from u_clkrst/u_lrst_sync/sync_q$_DFF_P_
     to   u_clkrst/u_div/div_q$_SDFF_PP0_
     start's output at 412.5 ps, end at 752.9 ps, 7 stages
         79.6 ps  u_clkrst/u_lrst_sync/sync_q$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
         78.9 ps  u_clkrst/u_lrst_sync/hold10083/Y (HB3xp67_ASAP7_75t_R)
         77.3 ps  u_clkrst/load_slew8864/Y (BUFx2_ASAP7_75t_L)
   phy_hclk: slack +592.9 ps
     from u_gearbox/phy_tx_data[114]$_SDFF_PP0_
     to   phy_tx_data[114]
     start's output at 453.2 ps, end at 630.1 ps, 3 stages
        121.1 ps  u_gearbox/phy_tx_data[114]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         93.4 ps  output6304/Y (BUFx2_ASAP7_75t_R)
         83.5 ps  u_gearbox/_399_/Y (INVx1_ASAP7_75t_R)
   pxclk: slack +427.2 ps
     from u_ingest/beat_data[78]$_DFFE_PP_
     to   u_segbuf/desc_crc[0][13]$_DFFE_PP_
     start's output at 294.7 ps, end at 1325.9 ps, 12 stages
        140.6 ps  u_ingest/_1628_/SN (FAx1_ASAP7_75t_R)
        139.0 ps  rebuffer1012/Y (INVx1_ASAP7_75t_R)
        130.7 ps  u_ingest/_1646_/SN (FAx1_ASAP7_75t_R)
   s_axi_hclk: slack +305.1 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   irq
     start's output at 445.8 ps, end at 730.3 ps, 5 stages
        122.2 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
         89.5 ps  output6286/Y (BUFx2_ASAP7_75t_R)
         81.8 ps  u_regs/_1376_/Y (NOR2x1_ASAP7_75t_R)

Hold at FF
----------

.. code-block:: text

   asynchronous: slack +31.1 ps
     from u_clkrst/u_lrst_sync/sync_q$_DFF_P_
     to   u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     start's output at 202.0 ps, end at 256.8 ps, 4 stages
         32.0 ps  u_clkrst/u_lrst_sync/sync_q$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
         30.5 ps  u_clkrst/u_lrst_sync/hold10083/Y (HB3xp67_ASAP7_75t_R)
         15.6 ps  u_clkrst/u_lrst_sync/hold11748/Y (HB1xp67_ASAP7_75t_R)
   fclk: slack +9.7 ps
     from u_fabpipe/u_fab_c/out_data[164]$_DFF_P_
     to   u_fabpipe/u_fab_c/out_data[110]$_DFF_P_
     start's output at 137.4 ps, end at 137.4 ps, 1 stages
         29.4 ps  u_fabpipe/u_fab_c/out_data[164]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   hclk: slack +15.6 ps
     from u_regs/scratch[12]$_SDFFE_PP0P_
     to   u_regs/w_data[16]$_DFFE_PP_
     start's output at 201.8 ps, end at 201.8 ps, 1 stages
         37.7 ps  u_regs/scratch[12]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
   lclk: slack +12.1 ps
     from u_pacefifo0/word[11]$_DFF_P_
     to   u_pacefifo0/word[12]$_DFF_P_
     start's output at 184.1 ps, end at 184.1 ps, 1 stages
         31.0 ps  u_pacefifo0/word[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   phy_hclk: slack +63.6 ps
     from u_gearbox/phy_tx_data[52]$_SDFF_PP0_
     to   phy_tx_data[52]
     start's output at 204.1 ps, end at 234.9 ps, 3 stages
         41.7 ps  u_gearbox/phy_tx_data[52]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         23.9 ps  output6363/Y (BUFx2_ASAP7_75t_R)
          6.9 ps  u_gearbox/_337_/Y (INVx1_ASAP7_75t_R)
   pxclk: slack +14.4 ps
     from u_segbuf/desc_sof[1]$_DFFE_PP_
     to   u_segbuf/desc_crc[1][11]$_DFFE_PP_
     start's output at 128.7 ps, end at 128.7 ps, 1 stages
         38.9 ps  u_segbuf/desc_sof[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   s_axi_hclk: slack +66.6 ps
     from u_regs/r_data[28]$_DFFE_PP_
     to   s_axi_rdata[28]
     start's output at 201.6 ps, end at 232.9 ps, 3 stages
         36.8 ps  u_regs/r_data[28]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         24.1 ps  output6443/Y (BUFx2_ASAP7_75t_R)
          7.2 ps  u_regs/_1367_/Y (INVx1_ASAP7_75t_R)

Worst paths by clock, derivative at 1.5 GHz, run signoff-18
===========================================================

Written by scripts/path_excerpts.py from the sign-off command's timing reports of func mode
(timing/func/SS/setup.rpt and timing/func/FF/hold.rpt), with the three largest stages of each.

Setup at SS
-----------

.. code-block:: text

   asynchronous: slack +188.7 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   u_clkrst/u_l_rst/meta_q$_DFF_PN0_
     start's output at 423.2 ps, end at 744.3 ps, 10 stages
         95.8 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
         55.0 ps  u_regs/load_slew6456/Y (BUFx2_ASAP7_75t_R)
         50.1 ps  u_clkrst/u_h_rst/rebuffer4429/Y (BUFx2_ASAP7_75t_R)
   path delay: slack +27.1 ps
     from lrst_n (input port)
     to   u_clkrst/u_l_rst/meta_q$_DFF_PN0_
     start's output at 5.0 ps, end at 171.0 ps, 8 stages
         27.7 ps  removal_buf_2/Y (BUFx2_ASAP7_75t_R)
         27.3 ps  u_clkrst/u_px_lrst_sync/rebuffer705/Y (BUFx2_ASAP7_75t_SL)
         24.6 ps  u_clkrst/_17_/Y (AND2x2_ASAP7_75t_SL)
   fclk: slack +102.6 ps
     from u_fabpipe/u_fab_c/out_data[257]$_DFF_P_
     to   fab_out_data[257]
     start's output at 350.1 ps, end at 462.6 ps, 3 stages
        102.3 ps  u_fabpipe/u_fab_c/out_data[257]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         76.2 ps  output5403/Y (BUFx3_ASAP7_75t_R)
         36.2 ps  u_fabpipe/u_fab_c/_0805_/Y (INVx2_ASAP7_75t_R)
   hclk: slack +8.2 ps
     from s_axi_araddr[11] (input port clocked by s_axi_hclk)
     to   u_regs/r_data[4]$_DFFE_PP_
     start's output at 1106.2 ps, end at 1578.8 ps, 11 stages
         65.2 ps  input5153/Y (HB2xp67_ASAP7_75t_R)
         64.4 ps  u_regs/_2130_/Y (AO332x1_ASAP7_75t_R)
         63.0 ps  u_regs/_2132_/Y (OR4x1_ASAP7_75t_R)
   lclk: slack +7.4 ps
     from u_tracker/u_store/g_sig[3].u_sig/g_ram.u_ram
     to   u_tracker/u_store/s3_lane_crc[0]$_DFFE_PP_
     start's output at 667.3 ps, end at 895.7 ps, 7 stages
        364.1 ps  u_tracker/u_store/g_sig[3].u_sig/g_ram.u_ram/rd_out[208] (fakeram7_256x256)
         74.6 ps  u_tracker/u_store/_4894_/Y (AO222x2_ASAP7_75t_R)
         40.0 ps  u_tracker/u_store/_5648_/Y (OR5x1_ASAP7_75t_SL)
   phy_hclk: slack +328.1 ps
     from u_gearbox/phy_tx_data[99]$_SDFF_PP0_
     to   phy_tx_data[99]
     start's output at 412.5 ps, end at 607.3 ps, 4 stages
        124.4 ps  hold13993/Y (HB1xp67_ASAP7_75t_R)
         91.5 ps  u_gearbox/phy_tx_data[99]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         35.9 ps  output5902/Y (BUFx2_ASAP7_75t_R)
   pxclk: slack +297.6 ps
     from px_valid (input port clocked by pxclk)
     to   u_ingest/beat_data[14]$_DFFE_PP_
     start's output at 934.7 ps, end at 1451.1 ps, 11 stages
         84.7 ps  hold15470/Y (HB3xp67_ASAP7_75t_R)
         80.7 ps  u_ingest/_1157_/Y (AO32x1_ASAP7_75t_R)
         75.2 ps  u_ingest/rebuffer3808/Y (BUFx4f_ASAP7_75t_R)
   s_axi_hclk: slack +145.6 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   s_axi_awready
     start's output at 423.2 ps, end at 643.7 ps, 6 stages
         95.8 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
         57.2 ps  u_regs/_1284_/Y (AND3x1_ASAP7_75t_R)
         51.9 ps  output5906/Y (BUFx3_ASAP7_75t_R)

Hold at FF
----------

.. code-block:: text

   asynchronous: slack +38.1 ps
     from u_clkrst/u_lrst_sync/sync_q$_DFF_P_
     to   u_clkrst/u_h_rst/meta_q$_DFF_PN0_
     start's output at 189.1 ps, end at 267.7 ps, 5 stages
         42.0 ps  u_clkrst/u_lrst_sync/hold11487/Y (HB4xp67_ASAP7_75t_R)
         36.3 ps  u_clkrst/u_lrst_sync/sync_q$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
         14.5 ps  u_clkrst/u_lrst_sync/hold16020/Y (HB1xp67_ASAP7_75t_R)
   fclk: slack +10.1 ps
     from u_fabpipe/u_fab_c/out_data[467]$_DFF_P_
     to   u_fabpipe/u_fab_c/out_data[326]$_DFF_P_
     start's output at 161.4 ps, end at 161.4 ps, 1 stages
         36.1 ps  u_fabpipe/u_fab_c/out_data[467]$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)
   hclk: slack +13.6 ps
     from u_regs/w_data[12]$_DFFE_PP_
     to   u_regs/seg_skip[8]$_SDFF_PP0_
     start's output at 207.4 ps, end at 207.4 ps, 1 stages
         37.2 ps  u_regs/w_data[12]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   lclk: slack +8.9 ps
     from u_framer/row[205]$_DFFE_PP_
     to   u_framer/row[206]$_DFFE_PP_
     start's output at 190.4 ps, end at 190.4 ps, 1 stages
         37.4 ps  u_framer/row[205]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   phy_hclk: slack +76.9 ps
     from u_gearbox/phy_tx_data[104]$_SDFF_PP0_
     to   phy_tx_data[104]
     start's output at 201.9 ps, end at 236.9 ps, 3 stages
         37.5 ps  u_gearbox/phy_tx_data[104]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         25.8 ps  output5781/Y (BUFx2_ASAP7_75t_R)
          9.2 ps  u_gearbox/_389_/Y (INVx1_ASAP7_75t_R)
   pxclk: slack +12.4 ps
     from u_segbuf/desc_crc[0][8]$_DFFE_PP_
     to   u_ingest/beat_data[99]$_DFFE_PP_
     start's output at 121.4 ps, end at 121.4 ps, 1 stages
         35.7 ps  u_segbuf/desc_crc[0][8]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   s_axi_hclk: slack +70.1 ps
     from u_regs/r_resp[1]$_DFFE_PP_
     to   s_axi_rresp[1]
     start's output at 209.4 ps, end at 241.5 ps, 3 stages
         38.3 ps  u_regs/r_resp[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         24.3 ps  output5944/Y (BUFx2_ASAP7_75t_R)
          7.8 ps  u_regs/_1250_/Y (INVx1_ASAP7_75t_R)

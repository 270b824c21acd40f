Worst paths by clock, compact outline, run signoff-19
=====================================================

Written by scripts/path_excerpts.py from the sign-off command's timing reports of func mode
(timing/func/SS/setup.rpt and timing/func/FF/hold.rpt), with the three largest stages of each.

Setup at SS
-----------

.. code-block:: text

   asynchronous: slack +183.4 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   u_clkrst/u_l_rst/meta_q$_DFF_PN0_
     start's output at 463.0 ps, end at 859.7 ps, 13 stages
        117.6 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
         44.5 ps  u_regs/_1447_/Y (INVx4_ASAP7_75t_R)
         39.1 ps  u_clkrst/u_h_rst/load_slew7210/Y (BUFx3_ASAP7_75t_R)
   path delay: slack +33.3 ps
     from lrst_n (input port)
     to   u_clkrst/u_l_rst/meta_q$_DFF_PN0_
     start's output at 9.1 ps, end at 196.7 ps, 6 stages
         65.8 ps  u_clkrst/hold8858/Y (HB3xp67_ASAP7_75t_R)
         33.2 ps  u_clkrst/u_px_lrst_sync/rebuffer637/Y (BUFx2_ASAP7_75t_L)
         32.6 ps  u_clkrst/hold8859/Y (HB1xp67_ASAP7_75t_R)
   fclk: slack +66.5 ps
     from u_fabpipe/u_fab_c/out_data[19]$_DFF_P_
     to   fab_out_data[19]
     start's output at 391.7 ps, end at 572.7 ps, 3 stages
        170.0 ps  u_fabpipe/u_fab_c/out_data[19]$_DFF_P_/QN (SDFHx3_ASAP7_75t_R)
         91.8 ps  output6123/Y (BUFx2_ASAP7_75t_R)
         89.2 ps  u_fabpipe/u_fab_c/rebuffer2374/Y (INVx1_ASAP7_75t_L)
   hclk: slack +129.5 ps
     from u_regs/hand_skip[0]$_SDFFE_PP0P_
     to   u_regs/seg_skip[29]$_SDFF_PP0_
     start's output at 1159.5 ps, end at 1692.9 ps, 21 stages
         80.0 ps  u_regs/hand_skip[0]$_SDFFE_PP0P_/QN (SDFHx3_ASAP7_75t_L)
         44.6 ps  u_regs/_1437_/Y (OR2x2_ASAP7_75t_R)
         43.8 ps  u_regs/hold9321/Y (HB1xp67_ASAP7_75t_R)
   lclk: slack +28.7 ps
     from u_tracker/u_store/g_sig[0].u_sig/g_ram.u_ram
     to   u_tracker/u_store/s3_lane_crc[5]$_DFFE_PP_
     start's output at 685.2 ps, end at 966.6 ps, 6 stages
        364.1 ps  u_tracker/u_store/g_sig[0].u_sig/g_ram.u_ram/rd_out[5] (fakeram_256x128)
         81.3 ps  u_tracker/u_store/remap11183/Y (AO22x1_ASAP7_75t_R)
         68.1 ps  u_tracker/u_store/remap11138/Y (AO222x2_ASAP7_75t_R)
   phy_hclk: slack +577.8 ps
     from u_gearbox/phy_tx_data[116]$_SDFF_PP0_
     to   phy_tx_data[116]
     start's output at 502.8 ps, end at 666.0 ps, 3 stages
        164.6 ps  u_gearbox/phy_tx_data[116]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)
         84.8 ps  output6578/Y (BUFx2_ASAP7_75t_R)
         78.4 ps  u_gearbox/_401_/Y (INVx1_ASAP7_75t_R)
   pxclk: slack +360.9 ps
     from u_ingest/beat_data[30]$_DFFE_PP_
     to   u_segbuf/desc_crc[1][3]$_DFFE_PP_
     start's output at 304.8 ps, end at 1419.5 ps, 12 stages
        195.6 ps  u_ingest/_1387_/SN (FAx1_ASAP7_75t_R)
        164.5 ps  u_ingest/_1389_/SN (FAx1_ASAP7_75t_R)
        127.3 ps  u_ingest/_1388_/SN (FAx1_ASAP7_75t_R)
   s_axi_hclk: slack +363.2 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   irq
     start's output at 463.0 ps, end at 733.2 ps, 5 stages
        117.6 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
         86.4 ps  output6558/Y (BUFx2_ASAP7_75t_R)
         75.3 ps  u_regs/_1293_/Y (NOR2x1_ASAP7_75t_R)

Hold at FF
----------

.. code-block:: text

   asynchronous: slack +20.4 ps
     from u_clkrst/u_lrst_sync/sync_q$_DFF_P_
     to   u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     start's output at 175.7 ps, end at 264.4 ps, 5 stages
         35.7 ps  u_clkrst/u_lrst_sync/sync_q$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
         32.2 ps  u_clkrst/u_lrst_sync/hold9110/Y (HB3xp67_ASAP7_75t_R)
         22.2 ps  u_clkrst/u_lrst_sync/hold9111/Y (HB2xp67_ASAP7_75t_R)
   fclk: slack +9.9 ps
     from fab_in_data[476] (input port clocked by fclk)
     to   u_fabpipe/u_fab_a/out_data[476]$_DFF_P_
     start's output at 108.7 ps, end at 154.6 ps, 3 stages
         31.7 ps  hold9631/Y (HB3xp67_ASAP7_75t_R)
         14.2 ps  input5678/Y (BUFx2_ASAP7_75t_R)
          1.5 ps  fab_in_data[476] (in)
   hclk: slack +10.4 ps
     from u_regs/hand_err[0]$_SDFFE_PP0P_
     to   u_regs/err[0]$_SDFF_PP0_
     start's output at 178.5 ps, end at 236.2 ps, 5 stages
         38.4 ps  u_regs/hand_err[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
         20.4 ps  hold9483/Y (HB2xp67_ASAP7_75t_R)
         15.4 ps  u_regs/_2069_/Y (AO32x1_ASAP7_75t_R)
   lclk: slack +1.6 ps
     from u_rsenc1/word_out[4]$_DFF_P_
     to   u_stage1/u_sram
     start's output at 187.0 ps, end at 225.1 ps, 3 stages
         42.7 ps  u_rsenc1/word_out[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         25.0 ps  u_stage0/hold9139/Y (BUFx2_ASAP7_75t_SL)
         13.1 ps  u_rsenc1/_449_/Y (INVx2_ASAP7_75t_R)
   phy_hclk: slack +51.9 ps
     from u_gearbox/phy_tx_data[71]$_SDFF_PP0_
     to   phy_tx_data[71]
     start's output at 207.4 ps, end at 236.2 ps, 3 stages
         38.0 ps  u_gearbox/phy_tx_data[71]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         23.2 ps  output6656/Y (BUFx2_ASAP7_75t_R)
          5.5 ps  u_gearbox/_356_/Y (INVx1_ASAP7_75t_R)
   pxclk: slack +11.6 ps
     from u_segbuf/desc_crc[1][5]$_DFFE_PP_
     to   u_segbuf/desc_crc[0][5]$_DFFE_PP_
     start's output at 130.4 ps, end at 130.4 ps, 1 stages
         38.8 ps  u_segbuf/desc_crc[1][5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   s_axi_hclk: slack +58.2 ps
     from u_regs/r_resp[1]$_DFFE_PP_
     to   s_axi_rresp[1]
     start's output at 218.4 ps, end at 249.0 ps, 3 stages
         39.9 ps  u_regs/r_resp[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         23.8 ps  output6728/Y (BUFx2_ASAP7_75t_R)
          6.8 ps  u_regs/_1255_/Y (INVx1_ASAP7_75t_R)

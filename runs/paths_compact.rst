Worst paths by clock, compact outline, run signoff-16
=====================================================

Written by scripts/path_excerpts.py from the sign-off command's timing reports of func mode
(timing/func/SS/setup.rpt and timing/func/FF/hold.rpt), with the three largest stages of each.

Setup at SS
-----------

.. code-block:: text

   asynchronous: slack +193.4 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   u_clkrst/u_l_rst/meta_q$_DFF_PN0_
     start's output at 422.3 ps, end at 857.6 ps, 13 stages
         91.1 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
         60.2 ps  u_clkrst/u_h_rst/rebuffer3288/Y (BUFx3_ASAP7_75t_R)
         41.6 ps  u_clkrst/u_h_rst/rebuffer3289/Y (BUFx3_ASAP7_75t_R)
   path delay: slack +66.9 ps
     from lrst_n (input port)
     to   u_clkrst/u_l_rst/meta_q$_DFF_PN0_
     start's output at 7.9 ps, end at 166.1 ps, 8 stages
         29.2 ps  u_clkrst/u_l_rst/hold13526/Y (BUFx2_ASAP7_75t_R)
         25.7 ps  u_clkrst/u_l_rst/hold13527/Y (BUFx2_ASAP7_75t_R)
         23.6 ps  u_clkrst/u_px_lrst_sync/hold9605/Y (BUFx3_ASAP7_75t_L)
   fclk: slack +65.5 ps
     from u_fabpipe/u_fab_c/out_data[479]$_DFF_P_
     to   fab_out_data[479]
     start's output at 379.0 ps, end at 568.6 ps, 3 stages
        157.9 ps  u_fabpipe/u_fab_c/out_data[479]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
        101.6 ps  output6562/Y (BUFx2_ASAP7_75t_R)
         88.0 ps  u_fabpipe/u_fab_c/rebuffer2885/Y (INVx2_ASAP7_75t_R)
   hclk: slack +78.2 ps
     from u_regs/hand_frame[0]$_SDFFE_PP0P_
     to   u_regs/frames[29]$_SDFF_PP0_
     start's output at 1191.6 ps, end at 1729.9 ps, 21 stages
         84.3 ps  u_regs/hand_frame[0]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_R)
         44.4 ps  u_regs/_1847_/Y (AO33x2_ASAP7_75t_L)
         39.3 ps  u_regs/_1763_/Y (OR5x1_ASAP7_75t_SL)
   lclk: slack +26.2 ps
     from u_tracker/u_store/g_sig[0].u_sig/g_ram.u_ram
     to   u_tracker/u_store/s4_fwd_sig[0]$_DFFE_PP_
     start's output at 697.4 ps, end at 1001.5 ps, 7 stages
        364.1 ps  u_tracker/u_store/g_sig[0].u_sig/g_ram.u_ram/rd_out[80] (fakeram_256x128)
         76.7 ps  u_tracker/u_store/_2470_/Y (AO222x2_ASAP7_75t_R)
         59.0 ps  u_tracker/u_store/_2471_/Y (AO221x1_ASAP7_75t_R)
   phy_hclk: slack +596.8 ps
     from u_gearbox/phy_tx_data[1]$_SDFF_PP0_
     to   phy_tx_data[1]
     start's output at 425.3 ps, end at 586.6 ps, 3 stages
        118.2 ps  u_gearbox/phy_tx_data[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         90.3 ps  output6728/Y (BUFx2_ASAP7_75t_R)
         71.1 ps  u_gearbox/_286_/Y (INVx1_ASAP7_75t_R)
   pxclk: slack +378.8 ps
     from px_valid (input port clocked by pxclk)
     to   u_ingest/beat_data[77]$_DFFE_PP_
     start's output at 942.3 ps, end at 1359.1 ps, 8 stages
         95.2 ps  u_ingest/_1193_/Y (AO32x1_ASAP7_75t_R)
         78.5 ps  hold10593/Y (HB2xp67_ASAP7_75t_R)
         74.4 ps  u_ingest/rebuffer3986/Y (BUFx5_ASAP7_75t_R)
   s_axi_hclk: slack +436.6 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   s_axi_wready
     start's output at 422.3 ps, end at 665.1 ps, 5 stages
         91.1 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
         85.2 ps  u_clkrst/u_h_rst/rebuffer3285/Y (BUFx5_ASAP7_75t_R)
         62.6 ps  output6859/Y (BUFx2_ASAP7_75t_R)

Hold at FF
----------

.. code-block:: text

   asynchronous: slack +30.2 ps
     from u_clkrst/u_lrst_sync/sync_q$_DFF_P_
     to   u_clkrst/u_h_rst/meta_q$_DFF_PN0_
     start's output at 186.5 ps, end at 260.2 ps, 5 stages
         31.4 ps  u_clkrst/u_lrst_sync/sync_q$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
         30.6 ps  u_clkrst/u_lrst_sync/hold10641/Y (HB3xp67_ASAP7_75t_R)
         21.8 ps  u_clkrst/u_lrst_sync/hold10642/Y (HB2xp67_ASAP7_75t_R)
   fclk: slack +11.8 ps
     from u_fabpipe/u_fab_a/out_data[346]$_DFF_P_
     to   u_fabpipe/u_fab_a/out_data[369]$_DFF_P_
     start's output at 140.1 ps, end at 140.1 ps, 1 stages
         38.7 ps  u_fabpipe/u_fab_a/out_data[346]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   hclk: slack +11.1 ps
     from u_regs/r_data[4]$_DFFE_PP_
     to   u_regs/link_up_q$_DFF_P_
     start's output at 208.0 ps, end at 208.0 ps, 1 stages
         42.5 ps  u_regs/r_data[4]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
   lclk: slack +8.1 ps
     from u_pacefifo1/g_entry[9].data[56]$_DFF_P_
     to   u_pacefifo1/g_entry[10].data[56]$_DFF_P_
     start's output at 175.9 ps, end at 175.9 ps, 1 stages
         38.3 ps  u_pacefifo1/g_entry[9].data[56]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   phy_hclk: slack +68.7 ps
     from u_gearbox/phy_tx_data[58]$_SDFF_PP0_
     to   phy_tx_data[58]
     start's output at 188.7 ps, end at 221.8 ps, 3 stages
         38.1 ps  u_gearbox/phy_tx_data[58]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         24.8 ps  output6770/Y (BUFx2_ASAP7_75t_R)
          8.2 ps  u_gearbox/_343_/Y (INVx1_ASAP7_75t_R)
   pxclk: slack +13.0 ps
     from u_segbuf/desc_beats[0][4]$_DFFE_PP_
     to   u_segbuf/full_tog[0]$_SDFFE_PP0P_
     start's output at 126.7 ps, end at 126.7 ps, 1 stages
         36.3 ps  u_segbuf/desc_beats[0][4]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   s_axi_hclk: slack +30.3 ps
     from u_regs/r_resp[1]$_DFFE_PP_
     to   s_axi_rresp[1]
     start's output at 203.1 ps, end at 235.0 ps, 3 stages
         37.9 ps  u_regs/r_resp[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         24.2 ps  output6857/Y (BUFx2_ASAP7_75t_R)
          7.6 ps  u_regs/_1258_/Y (INVx1_ASAP7_75t_R)

Worst paths by clock, 1.5 GHz grade, run signoff-11
===================================================

Written by scripts/path_excerpts.py from the sign-off command's timing reports of func mode
(timing/func/SS/setup.rpt and timing/func/FF/hold.rpt), with the three largest stages of each.

Setup at SS
-----------

.. code-block:: text

   asynchronous: slack +140.3 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   u_clkrst/u_l_rst/sync_q$_DFF_PN0_
     start's output at 422.8 ps, end at 789.2 ps, 11 stages
        101.1 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
         43.4 ps  u_clkrst/_09_/Y (AND2x2_ASAP7_75t_R)
         41.1 ps  u_clkrst/u_h_rst/load_slew8556/Y (BUFx2_ASAP7_75t_R)
   path delay: slack +163.9 ps
     from u_tracker/u_store/s4_row[216]$_DFFE_PP_
     to   scan_out[8]
     start's output at 97.0 ps, end at 501.9 ps, 8 stages
         97.0 ps  u_tracker/u_store/s4_row[216]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         93.0 ps  _2004_/Y (BUFx2_ASAP7_75t_L)
         90.8 ps  load_slew6577/Y (BUFx4_ASAP7_75t_R)
   fclk: slack +121.9 ps
     from u_fabpipe/u_fab_c/out_data[243]$_DFF_P_
     to   fab_out_data[243]
     start's output at 363.7 ps, end at 471.5 ps, 3 stages
        113.0 ps  u_fabpipe/u_fab_c/out_data[243]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         74.1 ps  output5562/Y (BUFx3_ASAP7_75t_R)
         33.8 ps  u_fabpipe/u_fab_c/_0791_/Y (INVx1_ASAP7_75t_SL)
   hclk: slack +29.5 ps
     from s_axi_araddr[7] (input port clocked by s_axi_hclk)
     to   u_regs/r_data[28]$_DFFE_PP_
     start's output at 1101.6 ps, end at 1537.0 ps, 13 stages
         65.7 ps  u_regs/hold15771/Y (HB1xp67_ASAP7_75t_R)
         64.7 ps  u_regs/_2339_/Y (OA332x1_ASAP7_75t_R)
         59.5 ps  u_regs/_2338_/Y (OA222x2_ASAP7_75t_R)
   lclk: slack +7.7 ps
     from u_tracker/u_store/g_sig[3].u_sig/g_ram.u_ram
     to   u_tracker/u_store/s4_fwd_sig[2]$_DFFE_PP_
     start's output at 567.4 ps, end at 889.8 ps, 8 stages
        239.8 ps  u_tracker/u_store/g_sig[3].u_sig/g_ram.u_ram/rd_out[194] (fakeram7_256x256)
         82.9 ps  u_tracker/u_store/_4828_/Y (AO221x2_ASAP7_75t_L)
         79.6 ps  u_tracker/u_store/_4827_/Y (AO332x2_ASAP7_75t_L)
   phy_hclk: slack +370.9 ps
     from u_gearbox/phy_tx_data[61]$_SDFF_PP0_
     to   phy_tx_data[61]
     start's output at 404.6 ps, end at 585.0 ps, 4 stages
        124.2 ps  hold14504/Y (HB1xp67_ASAP7_75t_R)
         96.6 ps  u_gearbox/phy_tx_data[61]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         30.3 ps  output6035/Y (BUFx2_ASAP7_75t_R)
   pxclk: slack +454.5 ps
     from px_valid (input port clocked by pxclk)
     to   u_ingest/beat_data[33]$_DFFE_PP_
     start's output at 935.0 ps, end at 1281.1 ps, 9 stages
         78.5 ps  u_ingest/_1163_/Y (AO32x1_ASAP7_75t_R)
         68.4 ps  u_ingest/rebuffer3943/Y (BUFx3_ASAP7_75t_SL)
         42.9 ps  u_ingest/remap8679/Y (AND2x6_ASAP7_75t_R)
   s_axi_hclk: slack +97.7 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   s_axi_arready
     start's output at 422.8 ps, end at 678.5 ps, 5 stages
        101.1 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
         86.0 ps  u_regs/_1353_/Y (AND2x2_ASAP7_75t_R)
         70.8 ps  output6079/Y (BUFx2_ASAP7_75t_R)

Hold at FF
----------

.. code-block:: text

   asynchronous: slack +34.5 ps
     from u_clkrst/u_lrst_sync/sync_q$_DFF_P_
     to   u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     start's output at 180.8 ps, end at 266.1 ps, 6 stages
         34.2 ps  u_clkrst/u_h_rst/hold12006/Y (HB4xp67_ASAP7_75t_R)
         33.8 ps  u_clkrst/u_lrst_sync/sync_q$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
         17.4 ps  u_clkrst/u_h_rst/hold12007/Y (HB1xp67_ASAP7_75t_R)
   fclk: slack +6.2 ps
     from fab_in_data[9] (input port clocked by fclk)
     to   u_fabpipe/u_fab_a/out_data[9]$_DFF_P_
     start's output at 127.8 ps, end at 174.5 ps, 3 stages
         32.2 ps  hold12316/Y (HB3xp67_ASAP7_75t_R)
         14.4 ps  input5194/Y (BUFx2_ASAP7_75t_R)
          1.5 ps  fab_in_data[9] (in)
   hclk: slack +13.7 ps
     from u_regs/err[0]$_SDFF_PP0_
     to   u_regs/scratch[1]$_SDFFE_PP0P_
     start's output at 209.8 ps, end at 209.8 ps, 1 stages
         37.7 ps  u_regs/err[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
   lclk: slack +7.9 ps
     from u_tracker/u_store/s4_row[234]$_DFFE_PP_
     to   u_tracker/u_store/g_sig[3].u_sig/g_ram.u_ram
     start's output at 207.3 ps, end at 250.9 ps, 2 stages
         57.8 ps  u_tracker/u_store/s4_row[234]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_R)
         43.6 ps  rebuffer2351/Y (INVx2_ASAP7_75t_R)
   phy_hclk: slack +57.4 ps
     from u_gearbox/phy_tx_data[45]$_SDFF_PP0_
     to   phy_tx_data[45]
     start's output at 199.3 ps, end at 230.3 ps, 3 stages
         38.6 ps  u_gearbox/phy_tx_data[45]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         24.0 ps  output6017/Y (BUFx2_ASAP7_75t_R)
          7.0 ps  u_gearbox/_331_/Y (INVx1_ASAP7_75t_R)
   pxclk: slack +11.4 ps
     from u_segbuf/desc_crc[1][10]$_DFFE_PP_
     to   u_segbuf/desc_crc[1][11]$_DFFE_PP_
     start's output at 122.7 ps, end at 122.7 ps, 1 stages
         38.7 ps  u_segbuf/desc_crc[1][10]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   s_axi_hclk: slack +67.6 ps
     from u_regs/r_resp[1]$_DFFE_PP_
     to   s_axi_rresp[1]
     start's output at 210.8 ps, end at 242.3 ps, 3 stages
         37.8 ps  u_regs/r_resp[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         24.1 ps  output6118/Y (BUFx2_ASAP7_75t_R)
          7.4 ps  u_regs/_1318_/Y (INVx1_ASAP7_75t_R)

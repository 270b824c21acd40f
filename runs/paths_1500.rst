Worst paths by clock, derivative at 1.5 GHz, run signoff-15
===========================================================

Written by scripts/path_excerpts.py from the sign-off command's timing reports of func mode
(timing/func/SS/setup.rpt and timing/func/FF/hold.rpt), with the three largest stages of each.

Setup at SS
-----------

.. code-block:: text

   asynchronous: slack +335.6 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   u_clkrst/u_l_rst/sync_q$_DFF_PN0_
     start's output at 361.5 ps, end at 580.7 ps, 8 stages
         55.8 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
         42.9 ps  u_clkrst/u_h_rst/rebuffer3471/Y (BUFx2_ASAP7_75t_R)
         37.1 ps  u_clkrst/u_h_rst/load_slew17033/Y (BUFx2_ASAP7_75t_R)
   path delay: slack +121.7 ps
     from u_tracker/u_store/s4_row[201]$_DFFE_PP_
     to   scan_out[10]
     start's output at 89.1 ps, end at 544.1 ps, 6 stages
        101.6 ps  rebuffer9496/Y (BUFx2_ASAP7_75t_L)
         97.0 ps  output6145/Y (BUFx2_ASAP7_75t_R)
         92.6 ps  rebuffer7234/Y (INVx2_ASAP7_75t_L)
   fclk: slack +112.8 ps
     from u_fabpipe/u_fab_c/out_data[279]$_DFF_P_
     to   fab_out_data[279]
     start's output at 360.3 ps, end at 458.9 ps, 3 stages
        121.1 ps  u_fabpipe/u_fab_c/out_data[279]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         69.6 ps  output5624/Y (BUFx3_ASAP7_75t_R)
         28.9 ps  u_fabpipe/u_fab_c/_0827_/Y (INVx1_ASAP7_75t_R)
   hclk: slack +58.2 ps
     from s_axi_araddr[11] (input port clocked by s_axi_hclk)
     to   u_regs/r_data[0]$_DFFE_PP_
     start's output at 1081.2 ps, end at 1495.0 ps, 11 stages
         91.5 ps  u_regs/_1408_/Y (AND4x2_ASAP7_75t_R)
         61.9 ps  u_regs/hold18673/Y (HB1xp67_ASAP7_75t_R)
         51.1 ps  u_regs/_2121_/Y (AO332x1_ASAP7_75t_L)
   lclk: slack +16.9 ps
     from u_tracker/u_store/g_sig[0].u_sig/g_ram.u_ram
     to   u_tracker/u_store/s3_lane_crc[1]$_DFFE_PP_
     start's output at 670.5 ps, end at 887.2 ps, 8 stages
        364.1 ps  u_tracker/u_store/g_sig[0].u_sig/g_ram.u_ram/rd_out[225] (fakeram7_256x256)
         52.1 ps  u_tracker/u_store/_5035_/Y (AO222x2_ASAP7_75t_SL)
         46.3 ps  u_tracker/u_store/_5750_/Y (AO222x2_ASAP7_75t_SL)
   phy_hclk: slack +333.3 ps
     from u_gearbox/phy_tx_data[116]$_SDFF_PP0_
     to   phy_tx_data[116]
     start's output at 400.2 ps, end at 601.6 ps, 4 stages
        124.5 ps  hold18028/Y (HB1xp67_ASAP7_75t_R)
        100.4 ps  u_gearbox/phy_tx_data[116]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         39.1 ps  u_gearbox/_401_/Y (INVx1_ASAP7_75t_R)
   pxclk: slack +299.7 ps
     from px_valid (input port clocked by pxclk)
     to   u_ingest/beat_data[73]$_DFFE_PP_
     start's output at 949.4 ps, end at 1464.3 ps, 9 stages
         83.3 ps  input5347/Y (HB2xp67_ASAP7_75t_R)
         78.9 ps  hold19375/Y (HB3xp67_ASAP7_75t_R)
         75.7 ps  u_ingest/rebuffer4039/Y (BUFx3_ASAP7_75t_R)
   s_axi_hclk: slack +165.8 ps
     from u_regs/b_valid$_SDFFE_PP0P_
     to   s_axi_wready
     start's output at 447.2 ps, end at 595.4 ps, 4 stages
        139.3 ps  u_regs/b_valid$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_R)
         57.7 ps  output6143/Y (BUFx2_ASAP7_75t_R)
         56.7 ps  u_regs/remap8581/Y (AND2x2_ASAP7_75t_R)

Hold at FF
----------

.. code-block:: text

   asynchronous: slack +29.7 ps
     from u_clkrst/u_lrst_sync/sync_q$_DFF_P_
     to   u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     start's output at 193.0 ps, end at 241.2 ps, 4 stages
         33.8 ps  u_clkrst/u_lrst_sync/sync_q$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
         20.9 ps  u_clkrst/u_lrst_sync/rebuffer4213/Y (BUFx4_ASAP7_75t_R)
         17.7 ps  u_clkrst/u_h_rst/hold17838/Y (HB1xp67_ASAP7_75t_R)
   fclk: slack +11.3 ps
     from u_fabpipe/u_fab_c/out_data[107]$_DFF_P_
     to   u_fabpipe/u_fab_c/out_data[143]$_DFF_P_
     start's output at 158.0 ps, end at 158.0 ps, 1 stages
         38.8 ps  u_fabpipe/u_fab_c/out_data[107]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   hclk: slack +11.6 ps
     from u_gearbox/phy_tx_data[58]$_SDFF_PP0_
     to   u_gearbox/phy_tx_data[70]$_SDFF_PP0_
     start's output at 190.6 ps, end at 190.6 ps, 1 stages
         37.6 ps  u_gearbox/phy_tx_data[58]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
   lclk: slack +9.0 ps
     from u_pacefifo1/g_entry[5].data[17]$_DFF_P_
     to   u_pacefifo1/g_entry[4].data[23]$_DFF_P_
     start's output at 197.9 ps, end at 197.9 ps, 1 stages
         38.4 ps  u_pacefifo1/g_entry[5].data[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   phy_hclk: slack +64.7 ps
     from u_gearbox/phy_tx_data[35]$_SDFF_PP0_
     to   phy_tx_data[35]
     start's output at 194.9 ps, end at 228.0 ps, 3 stages
         39.7 ps  u_gearbox/phy_tx_data[35]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         24.9 ps  output6029/Y (BUFx2_ASAP7_75t_R)
          8.2 ps  u_gearbox/_320_/Y (INVx1_ASAP7_75t_R)
   pxclk: slack +10.7 ps
     from u_ingest/beat_data[60]$_DFFE_PP_
     to   u_ingest/beat_data[75]$_DFFE_PP_
     start's output at 132.0 ps, end at 132.0 ps, 1 stages
         38.2 ps  u_ingest/beat_data[60]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   s_axi_hclk: slack +68.6 ps
     from u_regs/r_resp[0]$_DFFE_PP_
     to   s_axi_rresp[0]
     start's output at 201.0 ps, end at 233.3 ps, 3 stages
         37.7 ps  u_regs/r_resp[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         24.5 ps  output6140/Y (BUFx2_ASAP7_75t_R)
          7.9 ps  u_regs/_1259_/Y (INVx1_ASAP7_75t_R)

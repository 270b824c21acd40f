Worst paths by clock, derivative at 1.5 GHz, run signoff-17
===========================================================

Written by scripts/path_excerpts.py from the sign-off command's timing reports of func mode
(timing/func/SS/setup.rpt and timing/func/FF/hold.rpt), with the three largest stages of each.

Setup at SS
-----------

.. code-block:: text

   asynchronous: slack +273.4 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   u_clkrst/u_l_rst/sync_q$_DFF_PN0_
     start's output at 382.4 ps, end at 659.5 ps, 9 stages
         70.5 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
         48.5 ps  u_clkrst/u_h_rst/load_slew6793/Y (BUFx2_ASAP7_75t_R)
         39.4 ps  u_clkrst/u_h_rst/load_slew6796/Y (BUFx2_ASAP7_75t_R)
   path delay: slack +16.6 ps
     from lrst_n (input port)
     to   u_clkrst/u_l_rst/sync_q$_DFF_PN0_
     start's output at 8.6 ps, end at 167.3 ps, 7 stages
         31.0 ps  u_clkrst/u_px_lrst_sync/hold13850/Y (BUFx2_ASAP7_75t_R)
         27.6 ps  u_clkrst/u_px_lrst_sync/load_slew6722/Y (BUFx2_ASAP7_75t_SL)
         26.6 ps  removal_buf_1/Y (BUFx2_ASAP7_75t_R)
   fclk: slack +101.4 ps
     from fab_in_data[272] (input port clocked by fclk)
     to   u_fabpipe/u_fab_a/out_data[272]$_DFF_P_
     start's output at 808.4 ps, end at 1045.4 ps, 4 stages
        103.6 ps  hold13529/Y (HB2xp67_ASAP7_75t_R)
         85.9 ps  input5018/Y (HB1xp67_ASAP7_75t_R)
         47.5 ps  hold18830/Y (HB1xp67_ASAP7_75t_R)
   hclk: slack +18.5 ps
     from s_axi_araddr[10] (input port clocked by s_axi_hclk)
     to   u_regs/r_data[22]$_DFFE_PP_
     start's output at 1106.7 ps, end at 1556.9 ps, 13 stages
         74.0 ps  input5501/Y (HB1xp67_ASAP7_75t_R)
         65.0 ps  u_regs/_2242_/Y (AO332x1_ASAP7_75t_R)
         52.4 ps  u_regs/hold18257/Y (HB1xp67_ASAP7_75t_R)
   lclk: slack +14.0 ps
     from u_tracker/u_store/g_sig[3].u_sig/g_ram.u_ram
     to   u_tracker/u_store/s4_fwd_sig[8]$_DFFE_PP_
     start's output at 689.7 ps, end at 901.6 ps, 8 stages
        364.1 ps  u_tracker/u_store/g_sig[3].u_sig/g_ram.u_ram/rd_out[184] (fakeram7_256x256)
         58.5 ps  u_tracker/u_store/_4817_/Y (AO332x1_ASAP7_75t_SL)
         36.4 ps  u_tracker/u_store/_5780_/Y (AO332x1_ASAP7_75t_SL)
   phy_hclk: slack +369.9 ps
     from u_gearbox/phy_tx_data[42]$_SDFF_PP0_
     to   phy_tx_data[42]
     start's output at 412.9 ps, end at 588.3 ps, 4 stages
        124.1 ps  hold17621/Y (HB1xp67_ASAP7_75t_R)
        101.3 ps  u_gearbox/phy_tx_data[42]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         28.8 ps  output6189/Y (BUFx2_ASAP7_75t_R)
   pxclk: slack +384.8 ps
     from px_valid (input port clocked by pxclk)
     to   u_ingest/ready_q$_SDFF_PP0_
     start's output at 929.7 ps, end at 1347.2 ps, 10 stages
         70.7 ps  u_ingest/rebuffer4080/Y (INVx4_ASAP7_75t_R)
         66.3 ps  u_ingest/_0973_/Y (AO32x1_ASAP7_75t_R)
         58.6 ps  u_ingest/_0972_/Y (INVx4_ASAP7_75t_R)
   s_axi_hclk: slack +129.5 ps
     from u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     to   s_axi_awready
     start's output at 381.8 ps, end at 655.9 ps, 9 stages
         69.9 ps  u_clkrst/u_h_rst/sync_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
         69.9 ps  output6255/Y (BUFx2_ASAP7_75t_R)
         49.2 ps  u_regs/remap9029/Y (NOR2x1_ASAP7_75t_R)

Hold at FF
----------

.. code-block:: text

   asynchronous: slack +28.8 ps
     from u_clkrst/u_lrst_sync/sync_q$_DFF_P_
     to   u_clkrst/u_h_rst/sync_q$_DFF_PN0_
     start's output at 187.7 ps, end at 251.3 ps, 5 stages
         27.6 ps  u_clkrst/u_h_rst/hold13350/Y (HB2xp67_ASAP7_75t_R)
         27.0 ps  u_clkrst/u_lrst_sync/sync_q$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
         17.9 ps  u_clkrst/u_lrst_sync/load_slew10536/Y (BUFx2_ASAP7_75t_R)
   fclk: slack +11.5 ps
     from u_fabpipe/u_fab_a/out_data[220]$_DFF_P_
     to   u_fabpipe/u_fab_a/out_data[253]$_DFF_P_
     start's output at 167.0 ps, end at 167.0 ps, 1 stages
         39.5 ps  u_fabpipe/u_fab_a/out_data[220]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   hclk: slack +13.0 ps
     from u_regs/irq_en[3]$_SDFFE_PP0P_
     to   u_regs/phy_status_last[1]$_SDFF_PP0_
     start's output at 206.3 ps, end at 206.3 ps, 1 stages
         40.5 ps  u_regs/irq_en[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
   lclk: slack +8.9 ps
     from u_linectl/write_sel[9]$_SDFF_PP0_
     to   u_pacefifo0/g_entry[4].data[25]$_DFF_P_
     start's output at 191.3 ps, end at 191.3 ps, 1 stages
         40.7 ps  u_linectl/write_sel[9]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
   phy_hclk: slack +57.8 ps
     from u_gearbox/phy_tx_data[70]$_SDFF_PP0_
     to   phy_tx_data[70]
     start's output at 200.2 ps, end at 229.7 ps, 3 stages
         40.3 ps  u_gearbox/phy_tx_data[70]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
         23.5 ps  output6220/Y (BUFx2_ASAP7_75t_R)
          6.1 ps  u_gearbox/_355_/Y (INVx1_ASAP7_75t_R)
   pxclk: slack +11.4 ps
     from u_segbuf/desc_crc[1][7]$_DFFE_PP_
     to   u_segbuf/desc_crc[0][7]$_DFFE_PP_
     start's output at 117.4 ps, end at 117.4 ps, 1 stages
         36.3 ps  u_segbuf/desc_crc[1][7]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   s_axi_hclk: slack +62.1 ps
     from u_regs/r_resp[0]$_DFFE_PP_
     to   s_axi_rresp[0]
     start's output at 206.6 ps, end at 238.8 ps, 3 stages
         40.3 ps  u_regs/r_resp[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
         24.3 ps  output6292/Y (BUFx2_ASAP7_75t_R)
          7.8 ps  u_regs/_1274_/Y (INVx1_ASAP7_75t_R)

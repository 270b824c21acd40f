# Port budgets of the block against each clock at its pin (ps, fF), for a
# top that reads the block's Liberty model (block_model 1) and for the
# routed block alone (block_model 0)

if {![info exists block_model]} {
  set block_model 1
}

# lclk's period in ps is the speed grade's. The make gives it through the
# environment, as for the block's constraints, and the hand-off copy has it
# written in. hclk and the forwarded clocks are lclk divided by two, and the
# setup uncertainty is 3% of each period.
if {![info exists ::env(LCLK_PERIOD_PS)]} {
  error "model_ports.sdc: LCLK_PERIOD_PS is not set; the speed grade gives it"
}
set lclk_period $::env(LCLK_PERIOD_PS)
set hclk_period [expr {2.0 * $lclk_period}]

# clocks
create_clock -name lclk -period $lclk_period [get_ports lclk]
create_clock -name pxclk -period 1666.7 [get_ports pxclk]
create_clock -name fclk -period 1000 [get_ports fclk]
if {$block_model} {
  # The model has no hclk, so each forwarded clock divides lclk through the
  # model's arc from lclk to its pin.
  create_generated_clock -name phy_hclk -source [get_ports lclk] -master_clock lclk \
      -divide_by 2 [get_ports phy_hclk]
  create_generated_clock -name s_axi_hclk -source [get_ports lclk] -master_clock lclk \
      -divide_by 2 [get_ports s_axi_hclk]
} else {
  create_generated_clock -name hclk -source [get_ports lclk] -master_clock lclk \
      -divide_by 2 [get_pins u_clkrst/u_div/u_buf/Y]
  set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks hclk]
  set_clock_uncertainty -hold 10 [get_clocks hclk]
  create_generated_clock -name phy_hclk -source [get_pins u_clkrst/u_div/u_buf/Y] \
      -master_clock hclk -divide_by 1 [get_ports phy_hclk]
  create_generated_clock -name s_axi_hclk -source [get_pins u_clkrst/u_div/u_buf/Y] \
      -master_clock hclk -divide_by 1 [get_ports s_axi_hclk]
}
set_clock_uncertainty -setup [expr {0.03 * $lclk_period}] [get_clocks lclk]
set_clock_uncertainty -setup 50 [get_clocks pxclk]
set_clock_uncertainty -setup 30 [get_clocks fclk]
set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks {phy_hclk s_axi_hclk}]
set_clock_uncertainty -hold 10 [get_clocks {lclk pxclk fclk phy_hclk s_axi_hclk}]
set_propagated_clock [all_clocks]

# test controls, held low in mission mode
set_case_analysis 0 [get_ports {test_mode scan_en}]

# on-chip variation
# The model carries the block's own derates in its arcs, so only the routed
# block alone gets them here.
if {!$block_model} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# pixel stream
set_input_delay -clock pxclk -max 750 [get_ports {px_valid px_data[*] px_sof px_eof}]
set_input_delay -clock pxclk -min 0 [get_ports {px_valid px_data[*] px_sof px_eof}]
set_output_delay -clock pxclk -max 750 [get_ports px_ready]
set_output_delay -clock pxclk -min 0 [get_ports px_ready]

# register port
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                       s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                        s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay -clock s_axi_hclk -max 800 $axi_in
set_input_delay -clock s_axi_hclk -min 0 $axi_in
set_output_delay -clock s_axi_hclk -max 800 $axi_out
set_output_delay -clock s_axi_hclk -min 0 $axi_out

# PHY data and status, both on phy_hclk at the PHY
set_output_delay -clock phy_hclk -max 640 [get_ports {phy_tx_data[*]}]
set_output_delay -clock phy_hclk -min 0 [get_ports {phy_tx_data[*]}]
set_input_delay -clock phy_hclk -max 640 [get_ports {phy_lane_ready[*] phy_pll_locked}]
set_input_delay -clock phy_hclk -min 0 [get_ports {phy_lane_ready[*] phy_pll_locked}]

# fabric bus
set_input_delay -clock fclk -max 550 [get_ports {fab_in_valid fab_in_data[*]}]
set_input_delay -clock fclk -min 0 [get_ports {fab_in_valid fab_in_data[*]}]
set_output_delay -clock fclk -max 550 [get_ports {fab_out_valid fab_out_data[*]}]
set_output_delay -clock fclk -min 0 [get_ports {fab_out_valid fab_out_data[*]}]

# hclk ports in the model
# The model relates every hclk register at the ports to lclk, the one clock
# pin it has, and hclk rises at every second lclk edge. Setup therefore gets
# two lclk cycles between the forwarded clocks and lclk, and hold stays at
# the edge that both share. The hclk registers behind the inputs keep hclk's
# setup uncertainty.
if {$block_model} {
  set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] -from [get_clocks {phy_hclk s_axi_hclk}] \
      -to [get_clocks lclk]
  set_multicycle_path 2 -setup -end -from [get_clocks {phy_hclk s_axi_hclk}] -to [get_clocks lclk]
  set_multicycle_path 1 -hold -end -from [get_clocks {phy_hclk s_axi_hclk}] -to [get_clocks lclk]
  set_multicycle_path 2 -setup -start -from [get_clocks lclk] -to [get_clocks {phy_hclk s_axi_hclk}]
  set_multicycle_path 1 -hold -start -from [get_clocks lclk] -to [get_clocks {phy_hclk s_axi_hclk}]
}

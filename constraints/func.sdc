# longridge_dptx functional mode (ps, fF)

# The speed grade sets lclk's period in ps through the environment: the
# make's grade settings, or the sign-off configuration's mode variables.
# hclk and the forwarded clocks are lclk divided by two. Setup uncertainty is
# 3% of each period, and every exception below that follows a period is
# derived from these two.
if {![info exists ::env(LCLK_PERIOD_PS)]} {
    error "func.sdc: LCLK_PERIOD_PS is not set; the speed grade gives it"
}
set lclk_period $::env(LCLK_PERIOD_PS)
set hclk_period [expr {2.0 * $lclk_period}]

# link clock
create_clock -name lclk -period $lclk_period [get_ports lclk]
set_clock_uncertainty -setup [expr {0.03 * $lclk_period}] [get_clocks lclk]
set_clock_uncertainty -hold 10 [get_clocks lclk]

# hclk, lclk divided by two
# The clock is defined on the divider's buffer, not on the divider flop, because
# the tree builder fails on a generated clock at a register output.
create_generated_clock -name hclk -source [get_ports lclk] -master_clock lclk \
    -divide_by 2 [get_pins u_clkrst/u_div/u_buf/Y]
set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# forwarded hclk
create_generated_clock -name phy_hclk -source [get_pins u_clkrst/u_div/u_buf/Y] \
    -master_clock hclk -divide_by 1 [get_ports phy_hclk]
create_generated_clock -name s_axi_hclk -source [get_pins u_clkrst/u_div/u_buf/Y] \
    -master_clock hclk -divide_by 1 [get_ports s_axi_hclk]
set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks {phy_hclk s_axi_hclk}]
set_clock_uncertainty -hold 10 [get_clocks {phy_hclk s_axi_hclk}]

# pixel clock
# pxclk and fclk keep their periods in both grades
set pxclk_period 1666.7
create_clock -name pxclk -period $pxclk_period [get_ports pxclk]
set_clock_uncertainty -setup 50 [get_clocks pxclk]
set_clock_uncertainty -hold 10 [get_clocks pxclk]

# fabric clock
set fclk_period 1000
create_clock -name fclk -period $fclk_period [get_ports fclk]
set_clock_uncertainty -setup 30 [get_clocks fclk]
set_clock_uncertainty -hold 10 [get_clocks fclk]

# clock edges
set_max_transition 80 -clock_path [all_clocks]

# test controls
# Functional mode holds test_mode low, so every clock mux passes its functional
# clock and sclk reaches no register.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds scan_en low, so the clock gates follow their enables and
# the scan flops load their functional data.
set_case_analysis 0 [get_ports scan_en]

# scan ports
# In functional mode scan_in reaches only the held scan input of the first flop
# of each chain, and scan_out follows the last flop. Neither carries data, so
# both are bounded like the other static pins, to one lclk period, and have no
# hold check.
set_max_delay $lclk_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $lclk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views exist at the typical corner only. Their delays take the kit's
# widest corner spread of a register's clock-to-output delay on top of the
# standard cells' derate: SS is up to 1.585 times TT and FF down to 0.673
# (DFFHQNx1 and SDFHx1, RVT, every table point), so late 1.585 x 1.05 and early
# 0.673 x 0.95. Their setup checks grow by the SS ratio. scripts/sram_derate.py
# holds these values to the kit's tables.
set_timing_derate -early 0.63 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.67 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.59 -cell_check [get_lib_cells */fake*]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree
# is built, and from the clock edge before that.
source /opt/signoff/sdc.tcl

# pixel stream
set pixel [at_mean_arrival pxclk]
set_input_delay {*}$pixel -max 750 [get_ports {px_valid px_data[*] px_sof px_eof}]
set_input_delay {*}$pixel -min 0 [get_ports {px_valid px_data[*] px_sof px_eof}]
set_output_delay {*}$pixel -max 750 [get_ports px_ready]
set_output_delay {*}$pixel -min 0 [get_ports px_ready]

# register port, timed against the forwarded clock at its pin
set axi_in [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                       s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                        s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set axi [at_mean_arrival s_axi_hclk]
set_input_delay {*}$axi -max 800 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 800 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# PHY data, timed against phy_hclk at its pin
set_output_delay -clock phy_hclk -max 640 [get_ports {phy_tx_data[*]}]
set_output_delay -clock phy_hclk -min 0 [get_ports {phy_tx_data[*]}]

# PHY status
set phy_status [get_ports {phy_lane_ready[*] phy_pll_locked}]
set link [at_mean_arrival hclk]
set_input_delay {*}$link -max 640 $phy_status
set_input_delay {*}$link -min 0 $phy_status
# The PHY status levels change at any time and are synchronized before use, so
# their paths are bounded to one hclk period, 640 ps of it outside the block.
set_max_delay $hclk_period -ignore_clock_latency -from $phy_status

# fabric bus
set fabric [at_mean_arrival fclk]
set_input_delay {*}$fabric -max 550 [get_ports {fab_in_valid fab_in_data[*]}]
set_input_delay {*}$fabric -min 0 [get_ports {fab_in_valid fab_in_data[*]}]
set_output_delay {*}$fabric -max 550 [get_ports {fab_out_valid fab_out_data[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {fab_out_valid fab_out_data[*]}]

# resets
# The resets assert asynchronously and are released through a synchronizer in
# every domain they reach, so they need no hold check. Each is bounded to the
# shortest period among those domains: lclk's period for the link and pixel
# resets, and fclk's for the fabric reset. An assertion must also reach every
# flop that a port's synchronizer resets within that period. The timer does
# not follow a synchronizer's asynchronous clear on to its output, so that way
# is bounded in two parts whose sum leaves a tenth of the period for the
# clear-to-output arc: a quarter of the period from the port to the
# synchronizer's flops, and 0.65 of it from its output flop, as that flop's
# clock-to-output arc and the synchronous resets behind it, to every flop.
# Neither part counts clock latency, since an assertion starts at no clock
# edge. Outputs that a reset forces inactive keep their port budgets.
set reset_bounds [list lrst_n $lclk_period u_clkrst/u_l_rst \
                       pxrst_n $lclk_period u_clkrst/u_px_rst \
                       frst_n $fclk_period u_clkrst/u_f_rst]
foreach {port bound sync} $reset_bounds {
    set_max_delay $bound -ignore_clock_latency -from [get_ports $port]
    set_max_delay [expr {0.25 * $bound}] -ignore_clock_latency -from [get_ports $port] \
        -to [get_cells $sync/*_q*]
    set_max_delay [expr {0.65 * $bound}] -ignore_clock_latency -from [get_cells $sync/sync_q*] \
        -to [all_registers -data_pins]
}
set_false_path -hold -from [get_ports {lrst_n pxrst_n frst_n}]

# pixel and link crossings
# pxclk and lclk meet only at the segment slot handshake: toggles that pass a
# two-flop synchronizer, and descriptors that stay stable while the slot is full.
# A bound of one lclk period keeps every descriptor bit ahead of its toggle.
# Clock groups are not used because they would remove that bound. hclk and pxclk
# share no path, so they need no exception.
set_max_delay $lclk_period -ignore_clock_latency -from [get_clocks pxclk] -to [get_clocks lclk]
set_max_delay $lclk_period -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks pxclk]
# The handshake is asynchronous, so hold between the two clocks means nothing.
set_false_path -hold -from [get_clocks pxclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks pxclk]

# fclk is asynchronous to every other clock, and the fabric pass-through has no
# path to or from another domain (its reset has its own synchronizer), so it
# needs no crossing exception and no clock group.

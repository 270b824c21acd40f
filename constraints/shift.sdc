# longridge_dptx scan shift mode (ps, fF)

# shift clock
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 300 [get_clocks sclk]
set_clock_uncertainty -hold 10 [get_clocks sclk]

# forwarded clocks, which carry sclk through the hclk mux in this mode
create_generated_clock -name phy_hclk -source [get_ports sclk] -master_clock sclk \
    -divide_by 1 [get_ports phy_hclk]
create_generated_clock -name s_axi_hclk -source [get_ports sclk] -master_clock sclk \
    -divide_by 1 [get_ports s_axi_hclk]
set_clock_uncertainty -setup 300 [get_clocks {phy_hclk s_axi_hclk}]
set_clock_uncertainty -hold 10 [get_clocks {phy_hclk s_axi_hclk}]

# clock edges
set_max_transition 80 -clock_path [all_clocks]

# test controls
# Shift mode holds test_mode high, so every clock mux passes sclk and the
# functional clock pins reach no register.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan_en high, so every scan flop loads its chain neighbour and
# every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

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

# Port delays count from the mean sclk arrival at the registers once the tree is
# built, and from the clock edge before that.
source /opt/signoff/sdc.tcl

# every port against sclk
set scan [at_mean_arrival sclk]
set inputs [all_inputs -no_clocks]
set outputs [get_ports -filter "direction == output && name != phy_hclk && name != s_axi_hclk" *]
set_input_delay {*}$scan -max 4000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4000 $outputs
set_output_delay {*}$scan -min 0 $outputs

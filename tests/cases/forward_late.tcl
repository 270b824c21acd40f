# Deliberate bad case for the forwarded clocks: the buffer of s_axi_hclk
# gets 150 ps more on its rising and 165 ps more on its falling edge, which
# takes the rise past its bound at either grade and stretches the high
# phase by 15 ps.
set forward_in [get_pins u_clkrst/u_axi_hclk_buf/u_buf/A]
set forward_out [get_pins u_clkrst/u_axi_hclk_buf/u_buf/Y]
set rise 0.0
set fall 0.0
foreach edge [get_timing_edges -from $forward_in -to $forward_out] {
  set rise [expr {max($rise, [get_property $edge delay_max_rise])}]
  set fall [expr {max($fall, [get_property $edge delay_max_fall])}]
}
set_assigned_delay -cell -rise -from $forward_in -to $forward_out [expr {$rise + 150.0}]
set_assigned_delay -cell -fall -from $forward_in -to $forward_out [expr {$fall + 165.0}]
puts "forwarded case: u_clkrst/u_axi_hclk_buf/u_buf made 150 ps later rising and 165 ps later falling"

# Deliberate bad case for the clock tree check: the first clock gate of the
# layout gets 300 ps more delay, which moves every register behind it late.
set gate [lindex [get_cells -hierarchical -filter "is_clock_gate == 1" *] 0]
if {$gate eq ""} {
  error "clock case: the layout has no clock gate"
}
set clock_in [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
set clock_out [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
set delay 0.0
foreach edge [get_timing_edges -from $clock_in -to $clock_out] {
  set delay [expr {max($delay, [get_property $edge delay_max_rise])}]
}
set_assigned_delay -cell -from $clock_in -to $clock_out [expr {$delay + 300.0}]
set domain [domain_of [sta::sta_to_db_pin $clock_in]]
puts "clock case: [get_full_name $gate] on $domain made 300 ps later"

# Power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core
# The M9 straps are the block's supply pins. M8 runs parallel to the rails,
# where its straps would cut off the stacks of the rails beneath them, so it
# is kept to the macros.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
# Two columns of cuts keep each stack narrow on M3, M5 and M7, and the cut
# pitch keeps the stacked V6 and V8 cuts as far apart as the kit asks.
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch $stack_cut_pitch -max_columns 2

# macros
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_stripe -grid macros -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns 2
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $m89_cut_pitch

pdngen

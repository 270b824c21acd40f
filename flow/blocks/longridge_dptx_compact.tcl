# longridge_dptx in the smaller outline of release 1.4
# The base part's macros, store placement and spare grid stand as they are;
# the outline, the staging pair, the pins and the band's fences change.
source [file join [file dirname [file normalize [info script]]] longridge_dptx.tcl]

# outline
# First cut of the plan's area recovery: 478 rows by 3,122 sites.
set core_width     168.588
set core_height    129.060

# staging pair
# The pair stands on the core's south edge, with only its halo under it, at
# the west of the datapath column. The gearbox takes the rows east of it,
# along the PHY pins, and the rows under the band stay open.
set staging_centre 0.45
set staging_lift   2.0

# fabric stages
# Each fence is sized to its stage's cells, so that the rest of the band
# takes the pacing FIFO lanes.
set stage_width    12.0

# placement
set place_density  0.70

# forwarded clocks
# An LVT divider flop takes 4 to 5 ps off the forwarded clocks' stretch at
# SS for about 25 ps more rise, which the rise bound at 1.25 GHz leaves.
set divider_master DFFHQNx3_ASAP7_75t_L
# s_axi_hclk's pin lies on the north edge, far from the hclk tree's root, and
# the wire to it widens the stretch's spread between SS and FF. On the routed
# layout of commit a4f91e2 no pair of cells kept it within 5 ps at both (at
# best -3.6 ps at SS and +5.4 at FF). A larger divider output inverter
# sharpens the edge into the divider's buffer and takes 1 to 1.5 ps off both
# forwarded clocks' stretch at FF, for 10 to 20 ps more rise.
set forward_source_cells {INVx6_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx13_ASAP7_75t_SL}

# pins
# The order along each edge is release 1.1's. The PHY group moves east of
# the staging pair, over the gearbox and the rows under the store.
set pin_groups {
  pixel      north {M5}    {0.04 0.52}    {pxclk pxrst_n px_*}
  axi        north {M5}    {0.60 0.97}    {s_axi_* irq}
  phy        south {M5}    {0.39 0.78}    {lclk lrst_n phy_*}
  fabric_in  west  {M4 M6} {centre 36.0}  {fclk frst_n fab_in_*}
  test       west  {M4}    {0.08 0.24}    {sclk test_mode scan_en scan_in* scan_out*}
  fabric_out east  {M6}    {centre 72.0}  {fab_out_*}
}

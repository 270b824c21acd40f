# longridge_dptx, the base part

set macro_masters  {fakeregfile_128x64 fakeram_256x128 fakeregfile_64x64}
set store_master   fakeram_256x128

# outline
# Derived again for release 1.2 from the gated netlist with its spares (plan,
# Outline): 52% at the floorplan, about 1.3:1. Fixed here so that a later
# netlist can't move the outline that integration plans around.
set core_width     182.790
set core_height    141.210
set core_margin    1.08

# macros
# staging pair: centre across the datapath column, and height of its
# lower edge above the core's south edge
set staging_centre 0.5
set staging_lift   16.2
set store_channel_width 10.0
set segment_centres {0.25 0.72}

# pins: name, edge, layers, span along the edge, ports
# A span is {from to} in fractions of the edge, or {centre LENGTH} in um.
set pin_groups {
  pixel      north {M5}    {0.04 0.52}    {pxclk pxrst_n px_*}
  axi        north {M5}    {0.60 0.97}    {s_axi_* irq}
  phy        south {M5}    {0.10 0.46}    {lclk lrst_n phy_*}
  fabric_in  west  {M4 M6} {centre 36.0}  {fclk frst_n fab_in_*}
  test       west  {M4}    {0.08 0.24}    {sclk test_mode scan_en scan_in* scan_out*}
  fabric_out east  {M6}    {centre 72.0}  {fab_out_*}
}

# spare cells
set spare_columns  6
set spare_rows     5

# The signature store stands against the east edge, centred on the die
# height, as two mirrored pairs back to back. Returns the store's west edge.
proc place_store {store width height} {
  set entries [concat [pair [lindex $store 0] [lindex $store 1] $::store_channel_width] \
    [pair [lindex $store 2] [lindex $store 3] $::store_channel_width]]
  # Their M4 obstructions need 72 nm between them, and the grid snap alone
  # left 32 nm, so the second pair keeps a gap.
  lset entries 8 $::pair_spacing
  set x [on_grid [expr {$::core_x1 - 4 * $width - 2 * $::store_channel_width}] down]
  while {[lindex [macro_row $entries $x $width] 1] > $::core_x1} {
    set x [expr {$x - $::macro_grid}]
  }
  set origins [lindex [macro_row $entries $x $width] 0]
  place_row $origins [on_grid [expr {$::core_ymid - $height / 2.0}] down]
  return [lindex $origins 2]
}

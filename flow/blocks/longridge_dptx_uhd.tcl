# longridge_dptx_uhd, the UHD derivative

set macro_masters  {fakeregfile_128x64 fakeram7_256x256 fakeregfile_64x64}
set store_master   fakeram7_256x256

# outline
# Derived from the derivative's netlist at 52% (plan, Derivative floorplan).
# The store's 2x2 block sets the height: 168 um of SRAMs and eight rows
# above them, which carry the rails across the block. Fixed here so that a
# later netlist can't move it.
set core_width     214.164
set core_height    172.260
set core_margin    1.08

# macros
# staging pair: centre across the datapath column, and height of its
# lower edge above the core's south edge
set staging_centre 0.5
set staging_lift   16.2
# Each pair's channel carries 1,046 SRAM pins and, at mid-height, the
# tracker's store stage.
set store_channel_width 14.0
set store_gap      0.096
# the tracker's wide stages, placed in the store's pin channels
set store_module   u_tracker/u_store
set segment_centres {0.25 0.72}

# pins: name, edge, layers, span along the edge, ports
# A span is {from to} in fractions of the edge, or {centre LENGTH} in um.
# The register port stays west of the store, over the register unit.
set pin_groups {
  pixel      north {M5}    {0.03 0.38}    {pxclk pxrst_n px_*}
  axi        north {M5}    {0.41 0.58}    {s_axi_* irq}
  phy        south {M5}    {0.10 0.46}    {lclk lrst_n phy_*}
  fabric_in  west  {M4 M6} {centre 36.0}  {fclk frst_n fab_in_*}
  test       west  {M4}    {0.08 0.24}    {sclk test_mode scan_en scan_in* scan_out*}
  fabric_out east  {M6}    {centre 100.0} {fab_out_*}
}

# spare cells
# Five columns of islands stand over the datapath west of the store, and the
# sixth along the store's channel column: three islands in the channel and
# one in the rows above each column of SRAMs.
set spare_columns  6
set spare_rows     5

# The signature store stands against the east edge as two mirrored pairs,
# one above the other, so that both pin channels form one column and no
# store net crosses a macro. SRAMs 0 and 1 are the upper pair. Returns the
# store's west edge.
# The block stands on the south edge of the core. Rows pass only above it,
# and their rails join the supply of the channel column and of the SRAMs to
# that of the rest of the core.
proc place_store {store width height} {
  set west_x [on_grid [expr {$::core_x1 - 2 * $width - $::store_channel_width}] down]
  set east_x [on_grid [expr {$west_x + $width + $::store_channel_width}] up]
  while {$east_x + $width > $::core_x1} {
    set west_x [expr {$west_x - $::macro_grid}]
    set east_x [expr {$east_x - $::macro_grid}]
  }
  set lower_y [on_grid $::core_y0 up]
  set upper_y [on_grid [expr {$lower_y + $height + $::store_gap}] up]
  if {$lower_y < $::core_y0 || $upper_y + $height > $::core_y1} {
    error "floorplan: the store's 2x2 block does not fit the core height"
  }
  place_row [list [lindex $store 0] MY $west_x [lindex $store 1] R0 $east_x] $upper_y
  place_row [list [lindex $store 2] MY $west_x [lindex $store 3] R0 $east_x] $lower_y
  return $west_x
}

proc spare_point {column row} {
  set core [$::block getCoreArea]
  set west {}
  set east {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::store_master} { continue }
    set box [$inst getBBox]
    lappend west [$box xMin]
    lappend east [$box xMax]
    lappend bottom [$box yMin]
    lappend top [$box yMax]
  }
  set west [lsort -integer $west]
  set east [lsort -integer $east]
  set channel_x0 [lindex $east 0]
  set channel_x1 [lindex $west end]
  set store_y0 [lindex [lsort -integer $bottom] 0]
  set store_y1 [lindex [lsort -integer $top] end]
  set halo [expr {round($::macro_halo * [$::block getDbUnitsPerMicron])}]
  if {$column < $::spare_columns - 1} {
    set width [expr {[lindex $west 0] - $halo - [$core xMin]}]
    return [list [expr {[$core xMin] + ($column + 0.5) * $width / double($::spare_columns - 1)}] \
      [expr {[$core yMin] + ($row + 0.5) * [$core dy] / double($::spare_rows)}]]
  }
  if {$row < $::spare_rows - 2} {
    return [list [expr {($channel_x0 + $channel_x1) / 2.0}] \
      [expr {$store_y0 + ($row + 0.5) * ($store_y1 - $store_y0) / double($::spare_rows - 2)}]]
  }
  set above [expr {($store_y1 + [$core yMax]) / 2.0}]
  if {$row == $::spare_rows - 2} {
    return [list [expr {([lindex $west 0] + $channel_x0) / 2.0}] $above]
  }
  return [list [expr {($channel_x1 + [$core xMax]) / 2.0}] $above]
}

# Layout settings of both parts, by stage; each part's outline, macros, pins
# and spare grid follow from flow/blocks

# kit
set tech_lef       asap7_tech_1x_201209.lef
set vt_flavors     {R L SL}
set site           asap7sc7p5t
set tap_cell       TAPCELL_ASAP7_75t_R
set tap_distance   25
set dont_use       {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* DFFL* ICGx*DC*}
set signal_layers  M2-M7
set clock_layers   M4-M7
set power_layers   {M8 M9}

# macros
# Every macro has its pins on its west edge in R0, so MY turns them east.
# Pairs stand mirrored about a shared pin channel.
set macro_halo     2.0
set macro_grid     0.048
set channel_width  10.0
set pair_spacing   0.072
set channel_density 40
set segment_master fakeregfile_128x64
set staging_master fakeregfile_64x64
set datapath_gap   4.0

# fabric stages
set fabric_band    36.0
set stage_width    20.0
set stage_modules  {u_fab_a u_fab_b u_fab_c}

# pins: the groups are the block's
set pin_pitch_tracks 2

# power grid
set rail_width     0.018
set m9_width       0.544
set m9_pitch       5.4
set m9_offset      1.2
set stack_cut_pitch 0.114
set macro_stack_columns 4

# scan
set scan_chains    16
set scan_domains   {lclk hclk pxclk fclk}
set divided_clock  hclk
# The clock and reset unit holds the divider and every reset synchronizer,
# including the both-edge copies of one domain's reset in another, and stays off
# the chains.
set scan_keep_plain {u_clkrst/*}
set scan_swap      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_band      10.8
set scan_out_buffer BUFx4_ASAP7_75t_R

# placement
set place_density  0.62
set place_setup_share 0.05

# spare cells
# An island of these cells (master without flavour, count) with a TIELO and a
# TIEHI stands on each point of a spare_columns by spare_rows grid over the
# core. Every kind must lie within spare_reach um of each point where a cell
# of that kind can stand.
set spare_island   {INVx1 3 NAND2x1 2 NOR2x1 2 AOI22x1 2 OAI22x1 2 BUFx2 1 XOR2x1 1 SDFHx1 1}
set spare_vt       R
set spare_reach    30

# congestion estimate after placement
set route_adjustment 0.25

# clock tree and hold repair
# The don't-use list bars the kit's delay cells (HB*xp67) with every other
# fractional-drive cell. Hold repair alone may take them: an HB4xp67 gives
# 2.6 times the delay of a BUFx2 for 1.4 times its area.
set hold_cells     {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
set hold_margin    10

# forwarded clocks
# The divider flop that makes hclk and both forwarded clocks
set divider_master DFFHQNx3_ASAP7_75t_SL
# The specification bounds each forwarded clock's rise at its pin to half of
# lclk's period less forward_reserve, at SS, and its stretch to 5 ps at SS
# and FF. The tree stage aims forward_route_reserve under the bound for the
# routes to come, keeps the stretch within forward_stretch_aim and the
# slews on the tap net and the two cells within forward_slew_aim.
set forward_reserve       23
set forward_route_reserve 5
set forward_stretch_aim   3
# The ECO stage's choice on the extracted layout keeps forward_eco_reserve.
set forward_eco_reserve   3
# The ECO stage may also give the divider's output inverter, which both
# forwarded clocks and the hclk tree share, one of these cells; with none
# it keeps the tree stage's.
set forward_source_name  u_clkrst/u_div/clock_inv
set forward_source_cells {}

# clock-net slew
# The constraints hold every clock pin to 80 ps at every corner. The ECO
# stage gives a clock net with a load over clock_slew_aim a stronger driver
# from this list, weakest first. The router's own extraction reads the far
# end of a long clock net lower than the open extractor that sign-off and
# the own checks run (74.0 against 81.3 ps at SS on the compact layout's
# clknet_2_0__f__0194_, both counting the vias), so the aim stands 10 ps
# under the limit; the own clock-slew check judges the result.
set clock_slew_aim     70
set clock_slew_drivers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                        BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL}

# ECO keep-outs
# Areas (um, x0 y0 x1 y1) that the ECO stage clears of cells; a level names
# them from a sign-off report of its own.
set eco_keepouts {}
set forward_slew_aim      70

# clock slew
# The tree builder sizes each tree buffer for its placement estimate, which
# can leave a pin over the limit, and the routes added up to 14 ps to the
# estimate. A buffer whose loads see more than tree_slew_aim takes the next
# size up.
set tree_slew_aim  65
set tree_sizes     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# store SRAM clocks
# Each store SRAM gate takes its clock store_clock_lift tree nets above its
# leaf buffer, to bring the SRAM's clock forward to its read paths. One net
# up, the gates share a net that spans the store, and the derivative's gate
# clock pins saw up to 102 ps of slew at SS on the routed layout, over the
# 80-ps clock-path limit; no level lifts them.
set store_clock_lift 0

# the part's own settings and store placement
if {![info exists ::env(LEVEL)]} {
  error "settings: LEVEL is not set"
}
source [file join [file dirname [file normalize [info script]]] blocks $::env(LEVEL).tcl]

# Clock tree stage: clock roots at their pins, trees, timing repair at the
# slow and fast corners, legal placement, then reports.

set ::env(DB) $::env(PNR_DIR)/place.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]
if {[info commands estimate_by_extraction_rules] ne ""} {
  estimate_by_extraction_rules
}
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(PNR_DIR)/reports_cts
file delete -force $reports
file mkdir $reports
set started [clock seconds]

proc cell_area {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}

# divider
# The divider flop's output is also hclk_phase, which earlier repairs have
# buffered across the die, with the clock buffer behind them. The flop now
# drives two cells beside it: a driver of the clock buffer, of the polarity
# that it had, and a buffer for the phase loads. The hclk source path is
# then three short stages.
source $flow_dir/scan.tcl
set divider_buffer [$block findInst u_clkrst/u_div/u_buf]
set divider_net [[$divider_buffer findITerm A] getNet]
set inverters 0
for {set depth 0} {![[[[$divider_net getFirstOutput] getInst] getMaster] isSequential]} {incr depth} {
  set inst [[$divider_net getFirstOutput] getInst]
  if {$depth > 8 || ![is_single_input $inst]} {
    error "divider: [$inst getName] stands between the divider flop and its buffer"
  }
  if {[string match INV* [[$inst getMaster] getName]]} {
    incr inverters
  }
  set divider_net [[input_iterm $inst] getNet]
}
set divider_flop [[$divider_net getFirstOutput] getInst]
[$divider_buffer findITerm A] disconnect
set phase_net [odb::dbNet_create $block u_clkrst/u_div/phase]
foreach iterm [$divider_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $phase_net
  }
}
set phase_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] u_clkrst/u_div/phase_buf]
[$phase_buffer findITerm A] connect $divider_net
[$phase_buffer findITerm Y] connect $phase_net
set divider_cells [list [$divider_flop getName] [$phase_buffer getName]]
if {$inverters % 2} {
  set driven [odb::dbNet_create $block u_clkrst/u_div/clock_q]
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx3_ASAP7_75t_SL] u_clkrst/u_div/clock_inv]
  [$inverter findITerm A] connect $divider_net
  [$inverter findITerm Y] connect $driven
  [$divider_buffer findITerm A] connect $driven
  lappend divider_cells [$inverter getName]
} else {
  [$divider_buffer findITerm A] connect $divider_net
}
lappend divider_cells u_clkrst/u_div/u_buf
set divider_gate [[[[$divider_flop findITerm D] getNet] getFirstOutput] getInst]
if {![[$divider_gate getMaster] isSequential]} {
  lappend divider_cells [$divider_gate getName]
}
# The hclk source path takes strong super-low-Vt cells, so that hclk comes
# as little as possible after lclk. The lclk mux is on that path too. The
# divider flop's flavour is the level's: its threshold voltage sets part
# of the forwarded clocks' stretch.
$divider_flop swapMaster [[ord::get_db] findMaster $divider_master]
$divider_buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach name {u_clkrst/u_lclk_mux/u_mux u_clkrst/u_hclk_mux/u_mux} {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
}

# clock roots
# Each clock mux goes to its clock pin. The divider joins the lclk mux at the
# lclk pin, with the hclk mux, so that hclk leaves the lclk tree at its root
# and both trees start from the south edge.
set root_cells [dict create \
  lclk  [concat u_clkrst/u_lclk_mux/u_sel_inv u_clkrst/u_lclk_mux/u_mux $divider_cells \
          u_clkrst/u_hclk_mux/u_sel_inv u_clkrst/u_hclk_mux/u_mux] \
  pxclk [list u_clkrst/u_pxclk_mux/u_sel_inv u_clkrst/u_pxclk_mux/u_mux] \
  fclk  [list u_clkrst/u_fclk_mux/u_sel_inv u_clkrst/u_fclk_mux/u_mux]]
set core [$block getCoreArea]
dict for {port names} $root_cells {
  set pin [[$block findBTerm $port] getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$pin yMin] + [$pin yMax]) / 2))}]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock roots: no cell $name"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}
join_region_groups
detailed_placement
# The tree builder moves the roots to the middle of their sinks unless
# they are fixed.
dict for {port names} $root_cells {
  foreach name $names {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# forwarded clocks
# The buffers of the forwarded clocks leave their nets here and are hung on
# the register tree once it stands, so that phy_hclk and s_axi_hclk leave the
# tree about when the hclk registers are clocked. Every SRAM clock pin and
# pacing FIFO group now sits behind its clock gate, which the tree builder
# takes as a sink of the tree above and balances with the flops.
set tree_loads {}
foreach name {u_clkrst/u_phy_hclk_buf/u_buf u_clkrst/u_axi_hclk_buf/u_buf} {
  lappend tree_loads [[$block findInst $name] findITerm A]
}
set load_nets {}
foreach iterm $tree_loads {
  lappend load_nets $iterm [$iterm getNet]
  $iterm disconnect
}
puts "clock roots: [llength $tree_loads] forwarded clock buffers taken off their nets"

# trees
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew 40
set area_placed [cell_area]
estimate_parasitics -placement
# The nets between the divider flop and the hclk mux carry the source of
# hclk and get no tree, nor does the short net from the lclk pin to its mux,
# which would only delay the divider.
set_cts_config -skip_nets [list [$divider_net getName] [[[$divider_buffer findITerm A] getNet] getName] \
  [[[$divider_buffer findITerm Y] getNet] getName] [[[$block findBTerm lclk] getNet] getName]]
if {![info exists cts_tool_options]} {
  set cts_tool_options {}
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew {*}$cts_tool_options
report_cts -out_file $reports/cts.rpt

# Each forwarded clock buffer joins the tree on the input net of the leaf
# buffer of its clock that stands nearest. Leaves are reached from the old
# net through tree buffers alone, so no buffer lands behind a clock gate.
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![get_property [lindex [get_lib_cells */[$master getName]] 0] is_clock_gate]} {
        incr registers
      } elseif {[$master getName] in $::cts_buffers || [$master getName] eq $::cts_root_buffer} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    if {$registers > 0} {
      lappend leaves [[$net getFirstOutput] getInst]
    }
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {iterm net} $load_nets {
  lassign [centre [$iterm getBBox]] x y
  set nearest ""
  set nearest_distance inf
  foreach leaf [tree_leaves $net] {
    if {[[$leaf getMaster] getName] ni $cts_buffers} { continue }
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {$nearest eq ""} {
    error "clock roots: no leaf buffer of the tree on [$net getName] for $name"
  }
  $iterm connect [[$nearest findITerm A] getNet]
  puts [format "clock roots: %s beside %s, %.1f um away" $name [$nearest getName] [expr {$nearest_distance / $dbu}]]
}

# forwarded clocks
# Every buffer of the tree delays a falling edge a little more than a rising
# one, so the forwarded clocks leave with a high phase longer than their low
# phase, and the bench allows each phase 1% of lclk's period. The rise must
# also reach the pin within a reserve under half of lclk's period, where the
# bench takes each forwarded clock. Each forwarded clock's cell may hang on
# its leaf's input net or on one of the two nets above it, where it stands
# or on the way from that net's driver to the port buffer, and it and the
# port buffer take a pair of buffers or a pair of inverters. Two inverters
# stretch the phase either way, by the balance of their loads and sizes.
# Of the choices that reach the pin within the aim and keep their slews
# within forward_slew_aim, we keep one whose stretch at SS and at FF stays within
# forward_stretch_aim and, of those, the latest, since the AXI inputs timed
# from s_axi_hclk lose hold as it leaves earlier. Failing that, the one that
# misses the aims by the least.
set forward_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_L
  BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL}
set forward_port_buffers {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set forward_inverters {}
foreach size {1 2 3 4 6 8} {
  foreach vt {L SL} {
    lappend forward_inverters INVx${size}_ASAP7_75t_$vt
  }
}
set forward_pairs {}
foreach cell $forward_buffers {
  foreach port_cell $forward_port_buffers { lappend forward_pairs $cell $port_cell }
}
foreach cell $forward_inverters {
  foreach port_cell $forward_inverters { lappend forward_pairs $cell $port_cell }
}
set forward_aim [expr {$::env(LCLK_PERIOD_PS) / 2.0 - $forward_reserve - $forward_route_reserve}]
proc score_below {score other} {
  foreach value $score reference $other {
    if {$value < $reference} { return 1 }
    if {$value > $reference} { return 0 }
  }
  return 0
}
# worst slew among the loads of a cell
proc tree_slew {inst} {
  set worst 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
  }
  return $worst
}
# A forwarded clock's stretch at its pin, walked over the arcs from the
# divider flop's clock pin, at the late (SS) or early (FF) delays. Both
# edges leave the flop on one rising lclk edge, and an inverting arc swaps
# them. The arcs are read one by one, since with both corners loaded the
# latency of a divided clock mixes them.
proc forward_path {port} {
  set block [ord::get_db_block]
  set pins [list [sta::find_pin $port]]
  set net [[$block findBTerm $port] getNet]
  while 1 {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set output [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    if {[[$inst getMaster] isSequential]} {
      return [linsert $pins 0 [get_pins [$inst getName]/CLK] $output]
    }
    set input [expr {[$inst getName] eq "u_clkrst/u_hclk_mux/u_mux" ? [$inst findITerm A1] : [$inst findITerm A]}]
    set pins [linsert $pins 0 [get_pins [$inst getName]/[[$input getMTerm] getName]] $output]
    set net [$input getNet]
  }
}
proc forward_stretch {pins which} {
  for {set index 0} {$index < [llength $pins] - 1} {incr index} {
    set edge [lindex [get_timing_edges -from [lindex $pins $index] -to [lindex $pins [expr {$index + 1}]]] 0]
    set rise_delay [get_property $edge delay_${which}_rise]
    set fall_delay [get_property $edge delay_${which}_fall]
    if {$index == 0} {
      lassign [list $rise_delay $fall_delay] rise fall
    } elseif {[get_property $edge sense] eq "negative_unate"} {
      lassign [list [expr {$fall + $rise_delay}] [expr {$rise + $fall_delay}]] rise fall
    } else {
      lassign [list [expr {$rise + $rise_delay}] [expr {$fall + $fall_delay}]] rise fall
    }
  }
  return [expr {$fall - $rise}]
}

# A forwarded clock's late rise at its pin in func at the flow's corner. The
# pin's arrival property takes the latest over every scene, and shift's,
# timed from sclk through the clock muxes before its branches are balanced,
# comes later than func's by up to 300 ps at this stage.
proc forward_rise {port} {
  with_output_to_variable text {report_arrival -scene func_$::corner [sta::find_pin $port]}
  set head "($port ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "forwarded clocks: no rise of $port in func_$::corner"
  }
  return $late
}

# The best tap, place and pair of cells for one forwarded clock, of those
# given (a share of the way from the tap's driver to the port buffer, or
# "here" for where the cell stands), which it leaves in place.
proc forward_choose {name port taps shares} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set port_buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  set pin [sta::find_pin $port]
  set best ""
  set here [$inst getLocation]
  foreach tap $taps {
    $input disconnect
    $input connect $tap
    lassign [[[$tap getFirstOutput] getInst] getLocation] tap_x tap_y
    lassign [$port_buffer getLocation] port_x port_y
    foreach share $shares {
      if {$share eq "here"} {
        $inst setLocation {*}$here
      } else {
        $inst setLocation [expr {round($tap_x + $share * ($port_x - $tap_x))}] \
          [expr {round($tap_y + $share * ($port_y - $tap_y))}]
      }
      foreach {cell port_cell} $::forward_pairs {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        $port_buffer swapMaster [[ord::get_db] findMaster $port_cell]
        set arrival [forward_rise $port]
        set path [forward_path $port]
        set stretch [forward_stretch $path max]
        set fast_stretch [forward_stretch $path min]
        set slew [expr {max([tree_slew [[$tap getFirstOutput] getInst]], [tree_slew $inst], [get_property $pin slew_max])}]
        set score [list [expr {max(0.0, $arrival - $::forward_aim) + max(0.0, $slew - $::forward_slew_aim)}] \
          [expr {max(0.0, max(abs($stretch), abs($fast_stretch)) - $::forward_stretch_aim)}] [expr {$::forward_aim - $arrival}]]
        if {$best eq "" || [score_below $score $best_score]} {
          set best [list $tap [$inst getLocation] $cell $port_cell $arrival $stretch $fast_stretch $slew]
          set best_score $score
        }
      }
    }
  }
  lassign $best tap location cell port_cell arrival stretch fast_stretch slew
  $input disconnect
  $input connect $tap
  $inst setLocation {*}$location
  $inst swapMaster [[ord::get_db] findMaster $cell]
  $port_buffer swapMaster [[ord::get_db] findMaster $port_cell]
  puts [format "forwarded clock %s: on %s, %s and %s at the port, rise at %.1f ps (aim %.1f), high phase %+.1f ps off at SS and %+.1f at FF, slew %.1f ps" \
    $port [$tap getName] $cell $port_cell $arrival $::forward_aim $stretch $fast_stretch $slew]
  return $tap
}

# lclk trunk
# The tree builder holds every lclk register back until the hclk registers
# behind the divider are clocked, which can take lclk past its insertion
# target. Buffers that only delay (one buffer as their load) then come off
# the top of the lclk trunk until its last register is clocked within the
# target, and hclk lands later than lclk by less than the skew limit.
set lclk_insertion 350
proc delay_buffers {net} {
  set found {}
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ni $::cts_buffers} { continue }
      set output [[$inst findITerm Y] getNet]
      set loads [lmap load [$output getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
      if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in $::cts_buffers} {
        set next $inst
      }
    }
    if {$next eq ""} { return $found }
    lappend found $next
    set net [[$next findITerm Y] getNet]
  }
}

set lclk_root [[[$block findInst u_clkrst/u_lclk_mux/u_mux] findITerm Y] getNet]
while 1 {
  estimate_parasitics -placement
  lassign [spread [dict values [register_latencies lclk func_$corner]]] low mean high
  set padding [delay_buffers $lclk_root]
  puts [format "lclk trunk: latest register %.1f ps, %d delay buffers on the trunk" $high [llength $padding]]
  if {$high <= $lclk_insertion || [llength $padding] == 0} { break }
  remove_buffers [lindex $padding 0]
}

# store SRAM clocks
# The tree builder balances each store SRAM's clock gate with the flops, so
# the SRAM is clocked a gate's delay after the tracker flops that take its
# read data, on the block's longest paths. Each gate takes its clock from a
# net nearer the root instead. The writes into the SRAMs, launched from
# flops, pay for it out of their margin.
foreach inst [$block getInsts] {
  if {![string match u_tracker/u_store/g_sig*/u_gate/* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clock [$inst findITerm CLK]
  set net [$clock getNet]
  for {set level 0} {$level < $store_clock_lift} {incr level} {
    set driver [[$net getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ni $cts_buffers} {
      error "store clocks: [$inst getName] is [expr {$level + 1}] nets below [$driver getName], not a tree buffer"
    }
    set net [[$driver findITerm A] getNet]
  }
  set leaf [$clock getNet]
  if {$net eq $leaf} { continue }
  $clock disconnect
  $clock connect $net
  puts "store clocks: [$inst getName] on [$net getName], $store_clock_lift nets up"

  # a leaf buffer left without loads goes
  while {[llength [lmap iterm [$leaf getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] == 0} {
    set driver [[$leaf getFirstOutput] getInst]
    set above [[$driver findITerm A] getNet]
    puts "store clocks: [$driver getName] has no loads left and goes"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
    set leaf $above
  }
}

# clock slew
proc size_tree {} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set sized {}
    foreach inst [$block getInsts] {
      set size [lsearch -exact $::tree_sizes [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $::tree_sizes] - 1 || ![string match clkbuf_* [$inst getName]]} { continue }
      if {[tree_slew $inst] > $::tree_slew_aim} {
        lappend sized $inst [lindex $::tree_sizes [expr {$size + 1}]]
      }
    }
    foreach {inst cell} $sized {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    puts "clock slew round $round: [expr {[llength $sized] / 2}] tree buffers sized up"
    if {[llength $sized] == 0} { break }
  }
}
size_tree
join_region_groups
detailed_placement

# constraints against the built tree, at both corners
add_built_scenes
set modes {func shift}

# The choice is made once the tree stands at both corners, over the taps
# and places, and made again over the cells alone once the legalizer has
# put the cells on rows.
set forwarded {u_clkrst/u_phy_hclk_buf/u_buf phy_hclk u_clkrst/u_axi_hclk_buf/u_buf s_axi_hclk}
estimate_parasitics -placement
set forward_taps {}
foreach {name port} $forwarded {
  set taps [list [[[$block findInst $name] findITerm A] getNet]]
  while {[llength $taps] < 3} {
    set driver [[[lindex $taps end] getFirstOutput] getInst]
    if {[[$driver getMaster] getName] ni $cts_buffers && [[$driver getMaster] getName] ne $cts_root_buffer} { break }
    lappend taps [[$driver findITerm A] getNet]
  }
  lappend forward_taps [forward_choose $name $port $taps {here 0.0 0.33 0.5 0.67}]
}
join_region_groups
detailed_placement
estimate_parasitics -placement
foreach {name port} $forwarded tap $forward_taps {
  forward_choose $name $port [list $tap] here
}
size_tree
join_region_groups
detailed_placement


# sclk
# sclk runs from its pin to the B1 pin of the four clock muxes, and the trees
# behind them end at different insertions, pxclk earliest and lclk latest.
# Shift mode times every port from the sclk mean, so a tree that ends early
# or late turns its port paths into hold misses. The buffering that placement
# left on sclk comes off, each mux gets a branch of its own from the port's
# buffer, and the branches of the earlier trees take delay buffers until
# every tree ends within sclk_balance of the latest.
proc is_lib_flag {inst flag} {
  return [get_property [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] $flag]
}
set sclk_port_net [[$block findBTerm sclk] getNet]
set sclk_root ""
foreach iterm [$sclk_port_net getITerms] {
  if {[$iterm isInputSignal]} { set sclk_root [[[$iterm getInst] findITerm Y] getNet] }
}
if {$sclk_root eq ""} {
  error "sclk: no buffer at the port"
}
set sclk_queue [list $sclk_root 0]
set sclk_loads {}
set sclk_cells {}
while {[llength $sclk_queue] > 0} {
  set sclk_queue [lassign $sclk_queue net inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match u_clkrst/u_*_mux/u_mux [$inst getName]]} {
      if {$inverted} {
        error "sclk: [$inst getName] is reached through an odd number of inverters"
      }
      lappend sclk_loads $iterm
      continue
    }
    set inverter [is_lib_flag $inst is_inverter]
    if {!$inverter && ![is_lib_flag $inst is_buffer]} {
      error "sclk: [$inst getName] stands between the port and the clock muxes"
    }
    lappend sclk_cells $inst
    lappend sclk_queue [[$inst findITerm Y] getNet] [expr {$inverted ^ $inverter}]
  }
}
if {[llength $sclk_loads] != 4} {
  error "sclk: [llength $sclk_loads] clock mux pins, not 4"
}
foreach iterm $sclk_loads {
  $iterm disconnect
  $iterm connect $sclk_root
}
foreach inst $sclk_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "sclk: [llength $sclk_cells] buffers and inverters taken off"

set sclk_branch {}
foreach domain {lclk hclk pxclk fclk} {
  set mux [$block findInst u_clkrst/u_${domain}_mux/u_mux]
  lassign [centre [$mux getBBox]] x y
  set made [insert_buffer -buffer_cell [lindex $cts_buffers end] -load_pins [get_pins u_clkrst/u_${domain}_mux/u_mux/B1] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sclk_$domain -net_name sclk_$domain]
  if {[catch {$made getName} name]} { set name [get_full_name $made] }
  dict set sclk_branch $domain $name
}
set_mode shift
repair_clock_nets

set sclk_balance 20
set sclk_delay_buffer [lindex $cts_buffers 0]
set tree_registers {}
set_mode func
foreach clock {lclk hclk pxclk fclk} {
  foreach pin [dict keys [register_latencies $clock func_$corner]] {
    dict set tree_registers $pin $clock
  }
}
for {set round 0} {$round < 8} {incr round} {
  set_mode shift
  estimate_parasitics -placement
  set latencies {}
  dict for {pin time} [register_latencies sclk shift_$corner] {
    if {[dict exists $tree_registers $pin]} { dict lappend latencies [dict get $tree_registers $pin] $time }
  }
  set means {}
  dict for {domain times} $latencies {
    dict set means $domain [lindex [spread $times] 1]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "sclk round $round: [join [lmap {domain mean} $means { format "%s %.1f" $domain $mean }] {, }] ps"
  set added 0
  dict for {domain mean} $means {
    if {$latest - $mean <= $sclk_balance} { continue }
    # One delay buffer with its wire takes 25 to 35 ps at SS, so the balance
    # is held to somewhat more than half of that. A round adds no more than
    # the gap certainly needs, and the next round measures again.
    set count [expr {max(1, int(($latest - $mean) / 30.0))}]
    set mux [$block findInst u_clkrst/u_${domain}_mux/u_mux]
    lassign [centre [$mux getBBox]] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $sclk_delay_buffer -load_pins [get_pins [dict get $sclk_branch $domain]/A] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sclk_${domain}_delay
      incr added
    }
  }
  if {$added == 0} { break }
}
set_mode func
estimate_parasitics -placement
set area_tree [cell_area]

# repair
# scan_en holds a constant in both modes, so repair_design would leave its
# net of some ten thousand pins as it is; its case is lifted for the repair.
set_mode shift
unset_case_analysis [get_ports scan_en]
set_mode func
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_mode shift
set_case_analysis 1 [get_ports scan_en]
set_mode func
repair_timing -setup
set area_setup [cell_area]
# The delay cells drive weakly, so any that meets a long wire or a macro
# pin is sized up again once they are barred.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design
set area_hold [cell_area]
repair_after_joins {estimate_parasitics -placement}
check_placement -verbose
global_connect
check_supplies $block

write_db $::env(PNR_DIR)/cts.odb
write_def $::env(PNR_DIR)/cts.def

# reports
estimate_parasitics -placement
foreach scene [list func_$corner func_FF] {
  report_tree $scene $reports/tree_$scene.rpt
}
foreach mode $modes {
  foreach scene [list ${mode}_$corner ${mode}_FF] {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded \
      -digits 1 > $reports/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded \
      -digits 1 > $reports/hold_$scene.rpt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_hold_buffers $reports/hold_buffers.rpt
set handle [open $reports/summary.rpt w]
puts $handle "setup WNS [report_figure report_worst_slack -max] ps, TNS [report_figure report_tns -max] ps"
puts $handle "hold WNS [report_figure report_worst_slack -min] ps, TNS [report_figure report_tns -min] ps"
puts $handle [format "cell area: placed %.1f, tree %.1f, setup repair %.1f, hold repair %.1f um2" \
  $area_placed $area_tree $area_setup $area_hold]
puts $handle "run time [expr {[clock seconds] - $started}] s"
close $handle

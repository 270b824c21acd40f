# Floorplan stage

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/checks.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# outline, with the utilization it gives this netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $site]
  if {$found ne "NULL"} { set site_master $found }
}
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]
foreach {name value step} [list core_width $core_width $site_width core_height $core_height $row_height] {
  if {abs($value / $step - round($value / $step)) > 1e-6} {
    error "floorplan: $name $value um is not a multiple of $step um"
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set core_ymid [expr {($core_y0 + $core_y1) / 2.0}]

# macros by master, in name order
proc macros_of {master count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: [llength $found] macros of $master, expected $count"
  }
  return [lsort -dictionary $found]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [um [$cell getWidth]] [um [$cell getHeight]]]
}

# Macro origins snap to the M4 pitch, which puts the M4 pins on tracks.
proc on_grid {value direction} {
  set steps [expr {$value / $::macro_grid}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {round($steps * $::macro_grid * 1000.0) / 1000.0}]
}

# Lays macros out west to east from x, each {name orientation gap}; returns
# the origins and the east edge. A pair is an MY macro, whose pins face
# east, a channel, and an R0 macro, whose pins face west.
proc macro_row {entries x width} {
  set origins {}
  foreach {name orientation gap} $entries {
    set x [on_grid [expr {$x + $gap}] up]
    lappend origins $name $orientation $x
    set x [expr {$x + $width}]
  }
  return [list $origins $x]
}

proc place_row {origins y} {
  foreach {name orientation x} $origins {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
}

proc pair {west east {channel ""}} {
  return [list $west MY 0 $east R0 [expr {$channel eq "" ? $::channel_width : $channel}]]
}

# signature store, as the part places it
set store [macros_of $store_master 4]
lassign [macro_size $store_master] store_w store_h
set store_x0 [place_store $store $store_w $store_h]

# segment buffer pairs against the north edge
set datapath_x1 [expr {$store_x0 - $datapath_gap}]
set datapath_width [expr {$datapath_x1 - $core_x0}]
set segment [macros_of $segment_master 4]
lassign [macro_size $segment_master] segment_w segment_h
foreach {west east} $segment centre $segment_centres {
  set x [expr {$core_x0 + $centre * $datapath_width - $segment_w - $channel_width / 2.0}]
  place_row [lindex [macro_row [pair $west $east] $x $segment_w] 0] [on_grid [expr {$core_y1 - $segment_h}] down]
}

# staging pair above the gearbox rows at the south edge
set staging [macros_of $staging_master 2]
lassign [macro_size $staging_master] staging_w staging_h
set x [expr {$core_x0 + $staging_centre * $datapath_width - $staging_w - $channel_width / 2.0}]
place_row [lindex [macro_row [pair {*}$staging] $x $staging_w] 0] [on_grid [expr {$core_y0 + $staging_lift}] up]

foreach name [concat $store $segment $staging] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Pin channels keep a partial blockage, so that the placer leaves room
# there for the buffers that the macro pins need later. It stops short of
# the row ends, where the end caps stand.
# The store's channels hold its own wide stages instead, where the part
# places them there.
set inset [expr {$macro_halo + 1.0}]
set channel_pairs [concat $segment $staging]
if {![info exists store_module]} {
  set channel_pairs [concat $store $channel_pairs]
}
foreach {west east} $channel_pairs {
  set a [[$block findInst $west] getBBox]
  set b [[$block findInst $east] getBBox]
  create_blockage -region [list [expr {[um [$a xMax]] + $inset}] [um [$a yMin]] \
    [expr {[um [$b xMin]] - $inset}] [um [$b yMax]]] -max_density $channel_density
}

# pins by interface
proc edge_slots {edge layers from to} {
  set slots {}
  foreach name $layers {
    set layer [$::tech findLayer $name]
    set grid [$::block findTrackGrid $layer]
    if {$edge eq "north" || $edge eq "south"} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set count 0
    foreach track $tracks {
      set position [um $track]
      if {$position < $from || $position > $to} { continue }
      if {$count % $::pin_pitch_tracks == 0} {
        lappend slots [list $position $name]
      }
      incr count
    }
  }
  return [lsort -real -index 0 $slots]
}

proc place_pin_group {name edge layers span patterns} {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  set ports [lsort -dictionary -unique $ports]
  if {[llength $ports] == 0} {
    error "pins: group $name has no ports"
  }
  set length [expr {$edge eq "north" || $edge eq "south" ? $::die_width : $::die_height}]
  if {[lindex $span 0] eq "centre"} {
    set middle [expr {$edge eq "north" || $edge eq "south" ? $::die_width / 2.0 : $::core_ymid}]
    set from [expr {$middle - [lindex $span 1] / 2.0}]
    set to [expr {$middle + [lindex $span 1] / 2.0}]
  } else {
    set from [expr {[lindex $span 0] * $length}]
    set to [expr {[lindex $span 1] * $length}]
  }
  set slots [edge_slots $edge $layers $from $to]
  set count [llength $ports]
  if {[llength $slots] < $count} {
    error "pins: group $name needs $count places, $from to $to um holds [llength $slots]"
  }
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {int($index * [llength $slots] / $count)}]] position layer
    switch $edge {
      north { set location [list $position $::die_height] }
      south { set location [list $position 0] }
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %-10s %4d on %-5s %-7s %7.2f to %7.2f um" $name $count $edge $layers $from $to]
  return $ports
}

set placed {}
foreach {name edge layers span patterns} $pin_groups {
  set placed [concat $placed [place_pin_group $name $edge $layers $span $patterns]]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: no group for [join $unplaced {, }]"
}

# rows round the macros, taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source $flow_dir/pdn.tcl

# scan flops
source $flow_dir/scan.tcl
scan_swap

# fabric stage regions across the band
set band_y0 [expr {$core_ymid - $fabric_band / 2.0}]
set band_y1 [expr {$core_ymid + $fabric_band / 2.0}]
set stage_b_x0 [expr {$core_x0 + 0.5 * $datapath_width - $stage_width / 2.0}]
set stage_c_x1 [expr {$store_x0 - $macro_halo}]
set stage_boxes [list \
  [list $core_x0 $band_y0 [expr {$core_x0 + $stage_width}] $band_y1] \
  [list $stage_b_x0 $band_y0 [expr {$stage_b_x0 + $stage_width}] $band_y1] \
  [list [expr {$stage_c_x1 - $stage_width}] $band_y0 $stage_c_x1 $band_y1]]
proc module_region {module boxes} {
  set region [odb::dbRegion_create $::block $module]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
      [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
  }
  set group [odb::dbGroup_create $region $module]
  set members 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp "(^|\[./\])${module}\[./\]" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "regions: no cells of $module"
  }
  puts [format "regions: %s %d cells in %s" $module $members $boxes]
}

foreach module $stage_modules box $stage_boxes {
  module_region $module [list $box]
}

# The store's wide stages stand in its pin channels, between the SRAM pins
# that they drive and read.
# Channels stacked in one column make one box, so that no row across the
# gap between the pairs falls outside it.
if {[info exists store_module]} {
  set boxes {}
  foreach {west east} $store {
    set a [[$block findInst $west] getBBox]
    set b [[$block findInst $east] getBBox]
    set box [list [expr {[um [$a xMax]] + $macro_halo}] [um [$a yMin]] \
      [expr {[um [$b xMin]] - $macro_halo}] [um [$b yMax]]]
    set index [lsearch -exact -index 0 $boxes [lindex $box 0]]
    if {$index >= 0 && [lindex $boxes $index 2] == [lindex $box 2]} {
      lassign [lindex $boxes $index] x0 y0 x1 y1
      lset boxes $index [list $x0 [expr {min($y0, [lindex $box 1])}] $x1 [expr {max($y1, [lindex $box 3])}]]
    } else {
      lappend boxes $box
    }
  }
  # Whole rows and sites only, so that a cell is either in the box or out.
  set boxes [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {$core_x0 + ceil(($x0 - $core_x0) / $site_width - 1e-6) * $site_width}] \
      [expr {$core_y0 + ceil(($y0 - $core_y0) / $row_height - 1e-6) * $row_height}] \
      [expr {$core_x0 + floor(($x1 - $core_x0) / $site_width + 1e-6) * $site_width}] \
      [expr {$core_y0 + floor(($y1 - $core_y0) / $row_height + 1e-6) * $row_height}]
  }]
  module_region $store_module $boxes
}

global_connect
check_supplies $block
check_macros $block

write_db $::env(PNR_DIR)/floorplan.odb
write_def $::env(PNR_DIR)/floorplan.def

# Spare cells for metal-only changes, sourced by place.tcl after the
# timing-driven placement

set dbu [$block getDbUnitsPerMicron]

proc spare_master {base} {
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} {
    error "spares: no master ${base}_ASAP7_75t_$::spare_vt"
  }
  return $master
}

proc spare_kind {base} {
  return [string tolower [regsub {x[0-9]+$} $base ""]]
}

# island content, widest first
set island_cells {}
foreach {base count} $spare_island {
  for {set index 0} {$index < $count} {incr index} {
    lappend island_cells [list $base [[spare_master $base] getWidth]]
  }
}
lappend island_cells [list TIELOx1 [[spare_master TIELOx1] getWidth]] [list TIEHIx1 [[spare_master TIEHIx1] getWidth]]
set island_cells [lmap cell [lsort -integer -decreasing -index 1 $island_cells] { lindex $cell 0 }]

# free spans of the rows
# Macros with their halos, placement blockages (partial ones too, which the
# legalizer treats as full for a fixed cell) and the fabric stage regions,
# which take no cell outside their group, keep spares out. So does a margin
# of two sites round each fixed cell (taps). The store's region in its pin
# channels takes spares into its group instead, since no other island
# reaches the middle of a long channel.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_origin [[$block getCoreArea] xMin]
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
set fixed_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst isFixed]} {
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend fixed_cells $y [list [expr {[$box xMin] - 2 * $site_width}] [expr {[$box xMax] + 2 * $site_width}]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set store_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists store_module] && [$region getName] eq $store_module} {
      lappend store_boxes $corners
    } else {
      lappend keepouts $corners
    }
  }
}

proc cut_spans {spans from to} {
  set left {}
  foreach span $spans {
    lassign $span x0 x1
    if {$to <= $x0 || $x1 <= $from} {
      lappend left $span
      continue
    }
    if {$x0 < $from} { lappend left [list $x0 $from] }
    if {$to < $x1} { lappend left [list $to $x1] }
  }
  return $left
}

set free_spans {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y < $y1 && $y0 < $y + $row_height} {
      set spans [cut_spans $spans $x0 $x1]
    }
  }
  if {[dict exists $fixed_cells $y]} {
    foreach cut [dict get $fixed_cells $y] {
      set spans [cut_spans $spans {*}$cut]
    }
  }
  dict lappend free_spans $y {*}$spans
  dict set row_orient $y [$row getOrient]
}
set row_ys [lsort -integer [dict keys $free_spans]]

# Nearest free place on the site grid for a cell of the width, its centre
# measured from the target; the place is taken from the spans.
proc take_place {width target_x target_y} {
  set best ""
  set order [lsort -real -index 1 [lmap y $::row_ys { list $y [expr {abs($y + $::row_height / 2.0 - $target_y)}] }]]
  foreach entry $order {
    lassign $entry y dy
    if {$best ne "" && $dy >= $nearest} { break }
    set origin $::site_origin
    foreach span [dict get $::free_spans $y] {
      lassign $span x0 x1
      set low [expr {$origin + int(ceil(double($x0 - $origin) / $::site_width)) * $::site_width}]
      set high [expr {$origin + int(floor(double($x1 - $width - $origin) / $::site_width)) * $::site_width}]
      if {$high < $low} { continue }
      set x [expr {$origin + round(($target_x - $width / 2.0 - $origin) / $::site_width) * $::site_width}]
      set x [expr {min($high, max($low, $x))}]
      set distance [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
      if {$best eq "" || $distance < $nearest} {
        set best [list $x $y]
        set nearest $distance
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free place for a cell [expr {double($width) / $::dbu}] um wide"
  }
  lassign $best x y
  dict set ::free_spans $y [cut_spans [dict get $::free_spans $y] $x [expr {$x + $width}]]
  return [list $x $y $nearest]
}

# islands
# Every cell of an island takes the free place nearest the grid point, the
# widest first, so that an island on open rows is a compact block and one
# over a macro spreads to the rows beside it. The spares are FIRM, so that
# the legalizer moves the design's cells round them. Left PLACED, the flops
# of the islands in the macros' pin channels were moved over 40 um.
# The grid points cover the core evenly, unless the part places them.
if {[info procs spare_point] eq ""} {
  proc spare_point {column row} {
    set core [$::block getCoreArea]
    return [list [expr {[$core xMin] + ($column + 0.5) * [$core dx] / double($::spare_columns)}] \
      [expr {[$core yMin] + ($row + 0.5) * [$core dy] / double($::spare_rows)}]]
  }
}
set store_group [expr {[info exists store_module] ? [$block findGroup $store_module] : "NULL"}]
set spare_cells {}
set spare_flops {}
set tie_nets {}
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    lassign [spare_point $column $row] point_x point_y
    set prefix spare_c${column}_r${row}
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    lappend tie_nets ${prefix}_low ${prefix}_high
    set counts {}
    set farthest 0
    foreach base $island_cells {
      set kind [spare_kind $base]
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$index + 1}]
      set master [spare_master $base]
      lassign [take_place [$master getWidth] $point_x $point_y] x y distance
      set farthest [expr {max($farthest, $distance)}]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach box $store_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x + [$master getWidth] <= $x1 && $y >= $y0 && $y + [$master getHeight] <= $y1} {
          $store_group addInst $inst
          break
        }
      }
      if {[$master isSequential]} {
        lappend spare_flops $inst
      } else {
        lappend spare_cells [$inst getName]
      }

      # Inputs of the NAND2, AOI22 and XOR2 go high, all others low, so
      # that each tie cell drives some twenty pins.
      switch -glob $base {
        TIELO* { [$inst findITerm L] connect $low }
        TIEHI* { [$inst findITerm H] connect $high }
        default {
          set tie [expr {$kind in {nand2 aoi22 xor2} ? $high : $low}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
              $iterm connect $tie
            }
          }
        }
      }
    }
    if {$farthest > 3.0 * $dbu} {
      puts [format "spares: island %s reaches %.1f um from its grid point" $prefix [expr {$farthest / $dbu}]]
    }
  }
}

# clock
# A spare flop goes on the lclk net that clocks the register nearest it,
# among the nets reached from the lclk mux through buffers alone, so never
# behind a clock gate. Before the tree is built that is the mux's own net.
set clock_mux [$block findInst u_clkrst/u_lclk_mux/u_mux]
if {$clock_mux eq "NULL"} {
  error "spares: no lclk mux u_clkrst/u_lclk_mux/u_mux"
}
set clock_registers {}
set queue [list [[$clock_mux findITerm Y] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || [string match spare_* [$inst getName]]} { continue }
    if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"
        && ![get_property $cell is_clock_gate]} {
      lassign [$inst getLocation] x y
      lappend clock_registers [list $net $x $y]
    } elseif {[get_property $cell is_buffer]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
if {[llength $clock_registers] == 0} {
  error "spares: no registers on the lclk net of [$clock_mux getName]"
}
foreach flop $spare_flops {
  lassign [$flop getLocation] flop_x flop_y
  set nearest ""
  foreach register $clock_registers {
    lassign $register net x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set clock_net $net
      set nearest $distance
    }
  }
  [$flop findITerm CLK] connect $clock_net
}
global_connect

# The flops stay free for the tree builder, which stops on a register that
# it may not touch.
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $tie_nets]

# Each flop must now count as an lclk register.
set lclk_registers {}
foreach cell [all_registers -clock [get_clocks lclk] -cells] {
  dict set lclk_registers [get_full_name $cell] 1
}
foreach flop $spare_flops {
  if {![dict exists $lclk_registers [$flop getName]]} {
    error "spares: [$flop getName] is not clocked by lclk"
  }
}
puts "spares: [llength $spare_cells] gates and ties, [llength $spare_flops] flops in\
  [expr {$spare_columns * $spare_rows}] islands"

# list
set handle [open $::env(PNR_DIR)/spares.txt w]
puts $handle "# generated by flow/spares.tcl: name master x y (um, lower left corner)"
foreach name [lsort -dictionary [concat $spare_cells [lmap flop $spare_flops { $flop getName }]]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $handle [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle

# Cell density of a placed layout by region, against the trial placement's
# pass mark (specification, Area recovery, Row budget)
# Environment: LEVEL, PLATFORM_DIR, DEF and REPORT

set region_limit 75.0
set open_limit   70.0

source [file join [file dirname [file normalize [info script]]] layout_views.tcl]
read_views
read_layout $::env(DEF)
set dbu [$block getDbUnitsPerMicron]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

# regions: the datapath column north of, across and south of the band, and
# the store's column above and below the store
set core [$block getCoreArea]
set cx0 [expr {[$core xMin] / double($dbu)}]
set cy0 [expr {[$core yMin] / double($dbu)}]
set cx1 [expr {[$core xMax] / double($dbu)}]
set cy1 [expr {[$core yMax] / double($dbu)}]
set ymid [expr {($cy0 + $cy1) / 2.0}]
set band_y0 [expr {$ymid - $fabric_band / 2.0}]
set band_y1 [expr {$ymid + $fabric_band / 2.0}]
set store_x0 $cx1
set store_y0 $cy1
set store_y1 $cy0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $store_master} { continue }
  set box [$inst getBBox]
  set store_x0 [expr {min($store_x0, [$box xMin] / double($dbu) - $macro_halo)}]
  set store_y0 [expr {min($store_y0, [$box yMin] / double($dbu) - $macro_halo)}]
  set store_y1 [expr {max($store_y1, [$box yMax] / double($dbu) + $macro_halo)}]
}
set regions [list \
  "north of the band" [list $cx0 $band_y1 $store_x0 $cy1] \
  "the band"          [list $cx0 $band_y0 $store_x0 $band_y1] \
  "south of the band" [list $cx0 $cy0 $store_x0 $band_y0] \
  "above the store"   [list $store_x0 $store_y1 $cx1 $cy1] \
  "below the store"   [list $store_x0 $cy0 $cx1 $store_y0] \
  "store channels"    [list $store_x0 $store_y0 $cx1 $store_y1]]

# fenced rows: the module regions, whose cells are counted apart
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$region getName]]
  }
}
proc fenced {x0 y0 x1 y1} {
  set area 0.0
  foreach fence $::fences {
    lassign $fence f0 g0 f1 g1
    set area [expr {$area + [overlap $x0 $x1 $f0 $f1] * [overlap $y0 $y1 $g0 $g1]}]
  }
  return $area
}

# rows: the row segments that tapcell left round the macros and halos
set row_area [dict create]
set fence_rows [dict create]
foreach {name box} $regions {
  dict set row_area $name 0.0
  dict set fence_rows $name 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  foreach {name region} $regions {
    lassign $region r0 s0 r1 s1
    set a0 [expr {max($x0, $r0)}]
    set a1 [expr {min($x1, $r1)}]
    set b0 [expr {max($y0, $s0)}]
    set b1 [expr {min($y1, $s1)}]
    if {$a1 <= $a0 || $b1 <= $b0} { continue }
    dict set row_area $name [expr {[dict get $row_area $name] + ($a1 - $a0) * ($b1 - $b0)}]
    dict set fence_rows $name [expr {[dict get $fence_rows $name] + [fenced $a0 $b0 $a1 $b1]}]
  }
}

# cells, split by the region that holds their centre, fenced or open
set cell_area [dict create]
set fence_cells [dict create]
foreach {name box} $regions {
  dict set cell_area $name 0.0
  dict set fence_cells $name 0.0
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set area [expr {[$box getDX] * double([$box getDY]) / $dbu / $dbu}]
  set found 0
  foreach {name region} $regions {
    lassign $region r0 s0 r1 s1
    if {$x < $r0 || $x >= $r1 || $y < $s0 || $y >= $s1} { continue }
    set key [expr {[$inst getGroup] ne "NULL" ? "fence_cells" : "cell_area"}]
    dict set $key $name [expr {[dict get [set $key] $name] + $area}]
    set found 1
    break
  }
  if {!$found} { incr unplaced }
}
if {$unplaced > 0} {
  error "region density: $unplaced cells outside every region"
}

set report [open $::env(REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
say [format "%-18s %9s %9s %7s %9s %9s %7s" region "open rows" cells density fenced cells density]
set misses 0
set open_rows 0.0
set open_cells 0.0
foreach {name box} $regions {
  set rows [expr {[dict get $row_area $name] - [dict get $fence_rows $name]}]
  set cells [dict get $cell_area $name]
  set open_rows [expr {$open_rows + $rows}]
  set open_cells [expr {$open_cells + $cells}]
  set density [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
  set frows [dict get $fence_rows $name]
  set fcells [dict get $fence_cells $name]
  say [format "%-18s %9.1f %9.1f %6.1f%% %9.1f %9.1f %6.1f%%" $name $rows $cells $density $frows $fcells \
    [expr {$frows > 0 ? 100.0 * $fcells / $frows : 0.0}]]
}
say ""
foreach {name box} $regions {
  set rows [expr {[dict get $row_area $name] - [dict get $fence_rows $name]}]
  set density [expr {$rows > 0 ? 100.0 * [dict get $cell_area $name] / $rows : 0.0}]
  set ok [expr {$density <= $region_limit}]
  if {!$ok} { incr misses }
  say [format "%s %s: %.1f%% of its open rows, limit %.0f%%" [expr {$ok ? "pass" : "MISS"}] $name $density $region_limit]
}
set density [expr {100.0 * $open_cells / $open_rows}]
set ok [expr {$density < $open_limit}]
if {!$ok} { incr misses }
say [format "%s open rows: %.1f%% (cells %.1f um2 on %.1f um2), limit %.0f%%" [expr {$ok ? "pass" : "MISS"}] \
  $density $open_cells $open_rows $open_limit]
close $report
if {$misses > 0} {
  exit 1
}

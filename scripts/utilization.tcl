# Utilization at the floorplan, against its target, and of the latest layout
# Environment: LEVEL, BLOCK, PLATFORM_DIR, NETLIST (the floorplan's netlist), FLOORPLAN, DEF and REPORT

# each level's starting utilization (specification, Floorplan, Derivative
# floorplan and Area recovery)
array set targets {
  longridge_dptx          52.0
  longridge_dptx_compact  61.4
  longridge_dptx_uhd      52.0
  longridge_dptx_uhd_1500 52.0
}
if {![info exists targets($::env(LEVEL))]} {
  error "utilization: no starting utilization for level $::env(LEVEL)"
}
set target $targets($::env(LEVEL))
set tolerance 1.5

source [file join [file dirname [file normalize [info script]]] layout_views.tcl]
read_views
foreach name {NETLIST FLOORPLAN DEF} {
  if {![file exists $::env($name)]} {
    error "utilization: no $name $::env($name)"
  }
}

# Cells count without taps, fill and decaps, and macros count in full.
proc area_of {masters} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "utilization: no LEF for $name"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Core area as the box around the rows, and the masters of the components.
proc layout_areas {path} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set handle [open $path]
  set masters {}
  set inside 0
  set rows 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} $line \
           -> site x y across up step_x step_y]} {
      if {$up != 1} {
        error "utilization: row of $up sites up in $path"
      }
      foreach library [[ord::get_db] getLibs] {
        if {[$library findSite $site] ne "NULL"} { set height [[$library findSite $site] getHeight] }
      }
      lappend xs $x [expr {$x + $across * $step_x}]
      lappend ys $y [expr {$y + $height}]
      incr rows
    } elseif {[regexp {^COMPONENTS\s+(\d+)} $line -> declared]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      lappend masters $master
    }
  }
  close $handle
  if {$rows == 0 || [llength $masters] != $declared} {
    error "utilization: $path has $rows rows and [llength $masters] of $declared components"
  }
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  return [list [expr {$width * $height}] $width $height $masters]
}

set report [open $::env(REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}

# start, from the netlist that the floorplan was sized from and its core
read_verilog $::env(NETLIST)
link_design $::env(BLOCK)
set netlist_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend netlist_masters [[$inst getMaster] getName]
}
lassign [area_of $netlist_masters] cells macros
lassign [layout_areas $::env(FLOORPLAN)] core width height
set start [expr {100.0 * ($cells + $macros) / $core}]
say [format "utilization at the floorplan: %.1f%% (cells %.1f um2, macros %.1f um2, core %.3f x %.3f um)" \
  $start $cells $macros $width $height]

# the latest layout
lassign [layout_areas $::env(DEF)] core width height masters
lassign [area_of $masters] cells macros
say [format "utilization of %s: %.1f%% (cells %.1f um2, macros %.1f um2, core %.3f x %.3f um)" \
  $::env(DEF) [expr {100.0 * ($cells + $macros) / $core}] $cells $macros $width $height]

set ok [expr {abs($start - $target) <= $tolerance}]
say [format "%s starting utilization %.1f%%, target %.1f%% within %.1f points" \
  [expr {$ok ? "pass" : "MISS"}] $start $target $tolerance]
close $report
if {!$ok} {
  exit 1
}

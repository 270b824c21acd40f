# Routing stage: global route, repair on its wires, detailed route.

set ::env(DB) $::env(PNR_DIR)/cts.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/corners.tcl
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]
if {[info commands estimate_by_extraction_rules] ne ""} {
  estimate_by_extraction_rules
}
set reports $::env(PNR_DIR)/reports_route
file delete -force $reports
file mkdir $reports
set started [clock seconds]

add_built_scenes
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# Without -allow_congestion an overflow ends the run here.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set routed [clock seconds]
global_route -congestion_report_file $reports/congestion.rpt -verbose
set global_seconds [expr {[clock seconds] - $routed}]

# repair on the global routes
estimate_parasitics -global_routing
report_tree func_$corner $reports/tree_global_$corner.rpt
set setup_global [report_figure report_worst_slack -max]
set hold_global [report_figure report_worst_slack -min]
global_route -start_incremental
repair_timing -setup
# The delay cells drive weakly, so any that meets a long wire or a macro
# pin is sized up again once they are barred.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design
repair_after_joins {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
set setup_repaired [report_figure report_worst_slack -max]
set hold_repaired [report_figure report_worst_slack -min]

# macro pin edges
# The register files' M4 signal pins stand at one edge, and their supply pins
# begin 24 nm further in. A via dropped on a signal pin gets an M4 patch on
# its east side, which reaches the supply pins where the pins face west. An
# M5 obstruction over those pin columns, while the router runs, makes it
# enter them on M4 from the channel instead.
proc west_pin_column {inst layer} {
  set master [$inst getMaster]
  set pins [odb::Rect x 0 0 0 0]
  set found 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} { continue }
        set shape [odb::Rect x [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        [$inst getTransform] apply $shape
        if {$found} { $pins merge $shape } else { set pins $shape; set found 1 }
      }
    }
  }
  set outline [$inst getBBox]
  if {!$found || [$pins xMin] != [$outline xMin] || [$pins xMax] - [$pins xMin] > 1000} {
    return {}
  }
  return [list [$pins xMin] [$pins yMin] [$pins xMax] [$pins yMax]]
}

set pin_layer [[ord::get_db_tech] findLayer M4]
set via_layer [[ord::get_db_tech] findLayer M5]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.1 * $dbu)}]
set strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set column [west_pin_column $inst $pin_layer]
  if {[llength $column] == 4} {
    lassign $column x0 y0 x1 y1
    lappend strips [odb::dbObstruction_create $block $via_layer [expr {$x0 - $reach / 2}] $y0 [expr {$x0 + $reach}] $y1]
  }
}
puts "macro pin edges: [llength $strips] pin columns held off M5"

# detailed route
set routed [clock seconds]
detailed_route -output_drc $reports/drc.rpt -verbose 1
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}
set detailed_seconds [expr {[clock seconds] - $routed}]
set violations 0
if {[file exists $reports/drc.rpt]} {
  set handle [open $reports/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

set handle [open $reports/summary.rpt w]
puts $handle "global route: setup WNS $setup_global ps, hold WNS $hold_global ps, $global_seconds s"
puts $handle "after repair: setup WNS $setup_repaired ps, hold WNS $hold_repaired ps"
puts $handle "detailed route: $violations violations, $detailed_seconds s"
puts $handle "run time [expr {[clock seconds] - $started}] s"
close $handle

# A route with violations is kept apart, for a look, and ends the flow.
if {$violations > 0} {
  write_db $::env(PNR_DIR)/route_violations.odb
  error "route: $violations violations left by the detailed route ($reports/drc.rpt)"
}
write_db $::env(PNR_DIR)/route.odb

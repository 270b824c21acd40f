# Placement stage

set ::env(DB) $::env(PNR_DIR)/floorplan.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(PNR_DIR)/reports
file delete -force $reports
file mkdir $reports

# first placement, for the chain order only
global_placement -density $place_density -skip_io
scan_stitch $::env(PNR_DIR)/chains.txt

# placement
global_placement -timing_driven -density $place_density
source $flow_dir/spares.tcl
# Every port gets a buffer of its own, so that no port meets logic directly.
buffer_ports -inputs -outputs

# A port buffer in front of a macro or a fence goes west of it on the pin's
# row. The legalizer would take it to the nearest free rows instead, which
# can lie far along the edge.
set obstacles {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set obstacles $macros
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlaps {boxes x y width height} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return $box
    }
  }
  return {}
}
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} { continue }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} { continue }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {[overlaps $macros $x $y $width $height] eq ""} { continue }
  while {[set box [overlaps $obstacles $x $y $width $height]] ne ""} {
    set x [expr {[lindex $box 0] - $width}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "port buffers moved west of macros and fences: $moved"
estimate_parasitics -placement
# scan_en holds one value in every mode, so repair would leave its net of
# some ten thousand pins unbuffered; its case is lifted for the repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
# The netlist was sized for estimated wires; a setup repair on the placed
# wires makes the report speak of placement, not of synthesis. It keeps a
# share of lclk's period in hand for the tree and the routes, and takes
# faster threshold voltages on its own where sizing falls short.
set place_setup_margin [expr {$place_setup_share * $::env(LCLK_PERIOD_PS)}]
repair_timing -setup -setup_margin $place_setup_margin
join_region_groups
detailed_placement
optimize_mirroring

# Legalization moves the joined cells and the port buffers, and the repair
# above timed the cells where they stood before it, so it runs once more on
# the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose

# checks
global_connect
check_supplies $block
check_macros $block
check_constraints func $reports/check_setup_func.rpt
set modes func
if {[info exists ::env(SDC_SHIFT)] && $::env(SDC_SHIFT) ne ""} {
  add_mode shift $::env(SDC_SHIFT)
  check_constraints shift $reports/check_setup_shift.rpt
  lappend modes shift
}

write_db $::env(PNR_DIR)/place.odb
write_def $::env(PNR_DIR)/place.def
write_verilog -remove_cells [list $tap_cell] $::env(PNR_DIR)/place.v

# timing at the corner, each mode
estimate_parasitics -placement
foreach mode $modes {
  set scene ${mode}_$corner
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/setup_${mode}.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 1 > $reports/hold_${mode}.rpt
  report_checks -scenes $scene -path_delay max -group_path_count 1 -format end > $reports/slack_${mode}.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 1 -format end >> $reports/slack_${mode}.rpt
}
report_path_classes func {lclk hclk pxclk fclk phy_hclk s_axi_hclk} $reports/classes_func.rpt 3000

# congestion estimate
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt

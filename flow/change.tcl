# Functional change on the released routed layout: the new netlist is taken
# in, the cells that the change does not touch keep their places and wires,
# and only the changed nets are routed again.

set ::env(DB) $::env(RELEASED_DB)
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl
source $flow_dir/layout_rounds.tcl
set block [ord::get_db_block]
if {[info commands estimate_by_extraction_rules] ne ""} {
  estimate_by_extraction_rules
}
if {[file exists $flow_dir/../tools/eco_hooks.tcl]} {
  source $flow_dir/../tools/eco_hooks.tcl
}
if {[info commands take_netlist] eq ""} {
  error "change: the router has no netlist update"
}
set out $::env(ECO_PNR)
set reports $out/reports
file delete -force $reports
file mkdir $reports
set started [clock seconds]

add_built_scenes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# the released layout
extract_wires
set setup_before [tcl::mathfunc::min {*}[worst_slack max]]
set hold_before [tcl::mathfunc::min {*}[worst_slack min]]
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# new netlist
# Cells of the release are locked while the new ones are placed, so that the
# legalizer makes room in the fill and moves nothing else.
set locked [lock_placed_cells $fill_cells]
take_netlist $::env(NETLIST)
unlock_cells $locked

# The update names new cells and nets of a unit with an escaped '/', where
# the release's flat names keep it plain. The extraction's readers take the
# escaped ones for other names, so they are given the release's form.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first "\\/" $name] >= 0} {
    $object rename [string map {"\\/" /} $name]
    incr renamed
  }
}
puts "change: $renamed names of new cells and nets given the release's form"
restore_constraints
set setup_taken [tcl::mathfunc::min {*}[worst_slack max]]
set hold_taken [tcl::mathfunc::min {*}[worst_slack min]]
puts "change: after the netlist update setup WNS $setup_taken ps, hold WNS $hold_taken ps"

# hold on the new paths
if {$hold_taken < 0} {
  global_route -start_incremental
  set pins_before [net_pin_lists $block]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  set locked [lock_placed_cells $fill_cells [array names before]]
  detailed_placement
  unlock_cells $locked
  destroy_changed_wires $block $pins_before
  global_route -end_incremental
}

# what changed
set added {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} { continue }
  if {![info exists before($name)]} {
    lappend added $name
  } elseif {$before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
  }
}
puts "change: [llength $added] cells added, [llength $moved] changed or moved"

# detailed route of the changed nets
set routed [clock seconds]
detailed_route -output_drc $reports/drc.rpt -verbose 1
set detailed_seconds [expr {[clock seconds] - $routed}]
set violations [count_violations $reports/drc.rpt]
if {$violations > 0} {
  write_db $out/eco_violations.odb
  error "change: $violations violations left by the detailed route ($reports/drc.rpt)"
}
set v1_nets [route_v1_corners $out]

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $block

# rules over the whole layout, fill included
drt::check_drc -output_file $reports/drc_final.rpt
set faults [count_violations $reports/drc_final.rpt]
if {$faults > 0} {
  write_db $out/eco_violations.odb
  error "change: $faults violations in the filled layout ($reports/drc_final.rpt)"
}

write_db $out/eco.odb
write_def $out/eco.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $out/eco.v

# timing on extracted wires
extract_wires
report_scenes $reports
set handle [open $reports/summary.rpt w]
puts $handle "release: setup WNS $setup_before ps, hold WNS $hold_before ps"
puts $handle "after the netlist update: setup WNS $setup_taken ps, hold WNS $hold_taken ps"
foreach line [scene_figures] {
  puts $handle $line
}
puts $handle "cells: [llength $added] added, [llength $moved] changed or moved"
puts $handle "added: [lsort $added]"
puts $handle "changed or moved: [lsort $moved]"
puts $handle "detailed route: $violations violations, $detailed_seconds s; filled layout: $faults violations"
puts $handle "V1 corners: $v1_nets nets routed again"
puts $handle "run time [expr {[clock seconds] - $started}] s"
close $handle

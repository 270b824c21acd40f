# Hand-off views of the final layout. VIEW=model writes the timing model of
# one corner; VIEW=layout the abstract, parasitics, constraints, netlist,
# pin order and hold buffer report.

set ::env(DB) $::env(PNR_DIR)/eco.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]
set views $::env(PNR_DIR)/views
file mkdir $views

set ::clock_tree_built 1
read_constraints $::env(SDC) -mode func
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# timing model
# One corner a session: with several loaded, a fast model takes the slow
# corner's clock-to-output.
if {$::env(VIEW) eq "model"} {
  write_timing_model -scene func_$corner -library_name longridge_dptx_$corner \
    $views/longridge_dptx_$corner.lib
} else {
  # abstract, parasitics, constraints and netlist
  write_abstract_lef -bloat_occupied_layers $views/longridge_dptx.lef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/longridge_dptx.spef
  write_sdc -mode func $views/longridge_dptx_func.sdc
  add_mode shift $::env(SDC_SHIFT)
  read_constraints $::env(SDC_SHIFT) -mode shift
  write_sdc -mode shift $views/longridge_dptx_shift.sdc
  set fill_cells {}
  foreach vt $vt_flavors {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells [concat $tap_cell $fill_cells] $views/longridge_dptx.v
  report_hold_buffers $views/hold_buffers.rpt

  # pin order, edge by edge: south and north west to east, west and east
  # south to north
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$die yMin]} {
      set edge south
      set along $x
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set along $x
    } elseif {[$box xMin] <= [$die xMin]} {
      set edge west
      set along $y
    } else {
      set edge east
      set along $y
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend pins [list $edge $along [$bterm getName] $layer]
  }
  set handle [open $views/pins.txt w]
  puts $handle "# edge, position along it (um), port, layer"
  foreach edge {south north west east} {
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name layer
      puts $handle [format "%-5s %9.3f %-24s %s" $edge [expr {double($along) / $dbu}] $name $layer]
    }
  }
  close $handle
}

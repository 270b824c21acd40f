# Final stage: fill, the final database, DEF and netlist, and timing on
# extracted wires at both corners.

set ::env(DB) $::env(PNR_DIR)/route.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports_final
file delete -force $reports
file mkdir $reports

# fill
# Plain fillers of every threshold voltage, since a filler takes its
# neighbours' implant. No decap cells: placed after routing, they can break
# the spacing to wires.
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $block

write_db $::env(PNR_DIR)/final.odb
write_def $::env(PNR_DIR)/final.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(PNR_DIR)/final.v

# timing on extracted wires
add_built_scenes
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach scene [list func_$corner func_FF] {
  report_tree $scene $reports/tree_$scene.rpt
}
foreach mode {func shift} {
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
close $handle

# Timing of the paths that release 1.3 changes, on extracted wires, in both
# modes at the flow's corner and at FF. Run on release 1.2's layout, these
# are the paths into the same ends before the change.

set ::env(DB) $::env(TIMING_DB)
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/corners.tcl
add_built_scenes
if {[info commands extract_for_timing] ne ""} {
  extract_for_timing
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# ends whose paths change, and the new cells' outputs where they stand
set ends {
  u_regs/r_data\[2\]$_DFFE_PP_/D
  u_tracker/s4_seg\[5\]$_DFF_P_/SI
}
set throughs {u_tracker/_4103_/Y}
foreach pin {spare_c5_r3_sdfh_0/D spare_c5_r3_sdfh_0/SI spare_c5_r3_nor2_0/Y spare_c5_r4_inv_0/Y} {
  if {[llength [get_pins -quiet $pin]] > 0} {
    if {[string match */Y $pin]} {
      lappend throughs $pin
    } else {
      lappend ends $pin
    }
  }
}

set handle [open $::env(TIMING_OUT) w]
puts $handle [format "%-44s %-10s %9s %9s" path scene setup_ps hold_ps]
foreach mode {func shift} {
  foreach scene [list ${mode}_$corner ${mode}_FF] {
    foreach item [concat [lmap end $ends { list to $end }] [lmap pin $throughs { list through $pin }]] {
      lassign $item how pin
      set slacks {}
      foreach delay {max min} {
        set path [lindex [find_timing_paths -scenes $scene -path_delay $delay -$how [get_pins $pin]] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      }
      puts $handle [format "%-44s %-10s %9s %9s" "$how $pin" $scene {*}$slacks]
      report_checks -scenes $scene -path_delay min_max -$how [get_pins $pin] -format full_clock_expanded \
        -digits 1 >> $::env(TIMING_OUT).paths
    }
  }
}
close $handle

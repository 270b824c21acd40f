# Further corners beside the one that flow/setup.tcl reads.

# Standard-cell views of one corner, in the order that setup.tcl reads them.
proc corner_liberty {corner} {
  set files {}
  foreach vt $::vt_flavors {
    set tag [expr {$vt eq "R" ? "RVT" : $vt eq "L" ? "LVT" : "SLVT"}]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $::platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return $files
}

# A scene MODE_CORNER for each mode. The macros have their typical view
# alone, which setup.tcl has read already and which is named here by library.
# The first call of a corner must come while one scene stands, because
# read_liberty asks for a scene once there are several.
proc add_corner {corner modes} {
  set files [corner_liberty $corner]
  if {![info exists ::corner_read($corner)]} {
    foreach file $files {
      read_liberty $file
    }
    set ::corner_read($corner) 1
  }
  foreach mode $modes {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $files $::macro_masters]
  }
}

# Both modes at the flow's corner and at FF, once the clock tree stands.
# The port delays count from each clock's mean arrival then, so each mode
# is read again after its scenes stand, since the mean is taken over them.
proc add_built_scenes {} {
  set ::clock_tree_built 1
  add_corner FF func
  add_mode shift $::env(SDC_SHIFT)
  add_corner FF shift
  read_constraints $::env(SDC) -mode func
  read_constraints $::env(SDC_SHIFT) -mode shift
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

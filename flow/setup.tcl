# Libraries, design and constraints at one corner, from the environment of flow.mk

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# physical views
read_lef $platform/lef/$tech_lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# timing views at the corner
set liberty_files {}
foreach vt $vt_flavors {
  set tag [expr {$vt eq "R" ? "RVT" : $vt eq "L" ? "LVT" : "SLVT"}]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}.lib.gz
  }
  lappend liberty_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
}
# The macros ship a typical view only, read at every corner.
foreach macro $macro_masters {
  lappend liberty_files $platform/lib/NLDM/$macro.lib
}
foreach file $liberty_files {
  read_liberty $file
}

# design
if {[info exists ::env(DB)]} {
  read_db $::env(DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(BLOCK)
}

# Constraints are read with their messages captured: a name that matches
# nothing only warns in the timer, and it must stop the flow here.
proc read_constraints {file args} {
  utl::teeStringBegin
  set failed [catch {read_sdc {*}$args $file} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "constraints $file: $message"
  }
  set misses {}
  foreach line [split $text \n] {
    if {[regexp {not found|nothing|no objects} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    error "constraints $file: [llength $misses] commands match nothing\n[join $misses \n]"
  }
}

# Each mode gets a scene at this corner. The first named mode takes the
# place of the default one; func comes first and times every step, and
# shift joins for the reports.
proc add_mode {mode file} {
  read_constraints $file -mode $mode
  define_scene ${mode}_$::corner -mode $mode -liberty $::liberty_files
}

add_mode func $::env(SDC)

# wire estimates
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# The platform leaves M8 and M9 without resistance, which stops the grid checks.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use

source $flow_dir/regions.tcl

# router options that are not OpenROAD's
if {[file exists $flow_dir/../tools/pnr_hooks.tcl]} {
  source $flow_dir/../tools/pnr_hooks.tcl
}

# Kit views and a layout from DEF, for the checks that run in openroad

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/settings.tcl
source $script_dir/cuts.tcl
set platform $::env(PLATFORM_DIR)

# LEF, and Liberty where a corner is named
proc read_views {{corner ""}} {
  read_lef $::platform/lef/$::tech_lef
  foreach vt $::vt_flavors {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform/lef/$macro.lef
  }
  if {$corner eq ""} { return }
  foreach vt $::vt_flavors {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $::platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  # The macros have a typical view only, read at every corner.
  foreach macro $::macro_masters {
    read_liberty $::platform/lib/NLDM/$macro.lib
  }
  # Every figure of the checks is in ps, as the kit and the constraints are.
  if {[sta::unit_scale_abbrev_suffix time] ne "ps"} {
    error "time unit [sta::unit_scale_abbrev_suffix time], not ps"
  }
}

proc read_layout {path} {
  if {![file exists $path]} {
    error "no layout $path"
  }
  read_def $path
  set ::def $path
  set ::block [ord::get_db_block]
}

# Parasitics are extracted where the layout is routed, and otherwise
# estimated from placement as the flow estimates them. An extraction is kept
# in SPEF and read again while it is newer than the layout.
proc load_parasitics {spef} {
  set routed 0
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return "estimated from placement"
  }
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::def]} {
    use_cut_resistances $::platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    file mkdir [file dirname $spef]
    write_spef $spef
  }

  # The flat names keep the '/' of the RTL hierarchy, which the SPEF reader
  # takes for a path divider, so that it finds no pin inside a module. The
  # extraction is read from a copy whose divider is '|', with the timer's
  # separator set to match.
  set flat [file rootname $spef]_flat.spef
  if {![file exists $flat] || [file mtime $flat] < [file mtime $spef]} {
    set in [open $spef]
    set out [open $flat.part w]
    set header 1
    while {[gets $in line] >= 0} {
      if {$header && $line eq "*DIVIDER /"} {
        set line "*DIVIDER |"
        set header 0
      }
      puts $out $line
    }
    close $in
    close $out
    file rename -force $flat.part $flat
  }
  set_hierarchy_separator |
  read_spef $flat
  set_hierarchy_separator /

  # A driver that loads something must have its parasitics, or its delays
  # and slews read low.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} { continue }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "parasitics: unannotated driver $name not found"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    error "parasitics: [llength $bare] drivers with loads have none, first [lindex $bare 0]"
  }
  return "extracted ($spef)"
}

# standard-cell area in um2, without macros, taps, fill and decaps
proc cell_area {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    return 0.0
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# enable pins of every clock gate; a layout without one stops the check
proc clock_gate_enables {check} {
  set enables {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend enables [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    }
  }
  if {[llength $enables] == 0} {
    error "$check: no clock gate in $::def"
  }
  return $enables
}

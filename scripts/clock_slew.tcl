# Slew at every pin of the clock trees, where the constraints limit it on clock paths
# Environment: SDC, and where it sets a limit PLATFORM_DIR, CORNER, DEF, SPEF and REPORT

# limits from the constraints' text (ps)
set sdc $::env(SDC)
set handle [open $sdc]
set text [read $handle]
close $handle
set limits {}
foreach line [split [string map [list "\\\n" " "] $text] \n] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} {
    continue
  }
  set value ""
  foreach word [lrange $line 1 end] {
    if {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  if {$value eq ""} {
    error "$sdc: no limit in '$line'"
  }
  lappend limits $value
}
if {[llength $limits] == 0} {
  puts "clock slew: $sdc sets no set_max_transition -clock_path, so there is nothing to measure"
  exit 0
}
# Several limits (one a clock) are held to the tightest.
set limit [tcl::mathfunc::min {*}$limits]

source [file join [file dirname [file normalize [info script]]] layout_views.tcl]
set corner $::env(CORNER)
read_views $corner
read_layout $::env(DEF)
read_sdc $sdc
set_propagated_clock [all_clocks]
# As in clock_tree.tcl, scan_en is lifted off its case so that the clock
# reaches the pins behind the clock gates in shift mode too.
unset_case_analysis [get_ports scan_en]
set parasitics [load_parasitics $::env(SPEF)]

# every cell pin of the clock network: tree cells, gates, muxes, sinks
set count 0
set over {}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} { continue }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "[get_full_name $pin]: no slew"
  }
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [get_full_name $pin] $slew
  }
}
if {$count == 0} {
  error "no clock network pins"
}

set report [open $::env(REPORT) w]
foreach out [list stdout $report] {
  puts $out "clock slew, [file tail $sdc] at $corner, parasitics $parasitics, layout $def"
  puts $out [format "%d clock pins, worst %.1f ps at %s, limit %.1f ps" $count $worst $worst_pin $limit]
  foreach {name slew} [lrange [lsort -real -decreasing -stride 2 -index 1 $over] 0 39] {
    puts $out [format "MISS %s %.1f ps" $name $slew]
  }
  puts $out "[expr {[llength $over] / 2}] pins over the limit"
}
close $report
if {[llength $over] > 0} {
  exit 1
}

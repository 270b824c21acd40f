# Worst setup slack of the clock gates' enables, at one corner in one mode
# Environment: PLATFORM_DIR, CORNER, SDC, DEF, SPEF and REPORT

source [file join [file dirname [file normalize [info script]]] layout_views.tcl]
set corner $::env(CORNER)
read_views $corner
read_layout $::env(DEF)
read_sdc $::env(SDC)
set parasitics [load_parasitics $::env(SPEF)]
set_propagated_clock [all_clocks]

# enables of every clock gate
set enables [clock_gate_enables "gate enables"]

# A gate whose test enable the mode holds high passes its clock whatever
# the enable does, so the timer has no enable check there, and the report
# says so instead of giving a slack.
set worst ""
set worst_pin ""
set unchecked 0
foreach pin $enables {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
    incr unchecked
    continue
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
set mode [file rootname [file tail $::env(SDC)]]
set handle [open $::env(REPORT) w]
puts $handle "gate enables, $mode at $corner, parasitics $parasitics, layout $::env(DEF)"
puts $handle "[llength $enables] clock gates, [expr {[llength $enables] - $unchecked}] with an enable check"
if {$worst eq ""} {
  puts $handle "info no enable check in $mode: every gate's test enable holds it open"
} elseif {$worst < 0} {
  puts $handle [format "fail worst enable slack %.1f ps at %s" $worst $worst_pin]
} else {
  puts $handle [format "pass worst enable slack %.1f ps at %s" $worst $worst_pin]
}
close $handle
if {$worst ne "" && $worst < 0} {
  exit 1
}

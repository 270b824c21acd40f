# Forwarded clocks of the routed layout at one corner, for each pair of
# cells in PAIRS with the divider output inverter's cell ('-' to keep it):
# the rise at the pin, the stretch of the high phase and the worst slew,
# written to OUT. Environment of flow.mk with CORNER, DB, SPEF and
# FORWARD_SOURCE, the inverter's name.

source [file join [file dirname [file normalize [info script]]] setup.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set in [open $::env(PAIRS)]
set out [open $::env(OUT) w]
while {[gets $in line] >= 0} {
  lassign $line port name cell port_cell source
  if {$source ne "-"} {
    [$block findInst $::env(FORWARD_SOURCE)] swapMaster [[ord::get_db] findMaster $source]
  }
  set inst [$block findInst $name]
  set port_buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  $inst swapMaster [[ord::get_db] findMaster $cell]
  $port_buffer swapMaster [[ord::get_db] findMaster $port_cell]
  set pin [sta::find_pin $port]
  lassign [lmap edge [[get_clocks $port] waveform] {sta::time_sta_ui $edge}] rise_edge fall_edge
  set rise [get_property $pin arrival_max_rise]
  set stretch [expr {[get_property $pin arrival_max_fall] - $rise - ($fall_edge - $rise_edge)}]
  set slew [get_property $pin slew_max]
  foreach iterm [list [$inst findITerm A] [$port_buffer findITerm A]] {
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set slew [expr {max($slew, [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max])}]
      }
    }
  }
  puts $out [format "%s %s %s %s %.2f %.2f %.2f" $source $port $cell $port_cell [expr {$rise - $rise_edge}] $stretch $slew]
}
close $in
close $out

# Forwarded clocks of the routed layout at one corner, for each pair of
# cells in PAIRS with the divider output inverter's cell ('-' to keep it):
# the rise at the pin, the stretch of the high phase and the worst slew,
# written to OUT. It runs in the open timer, on the layout's DEF with the
# open extractor's parasitics, the vias counted, as the own clock-tree check
# reads them. Environment of flow.mk with CORNER, DEF, SPEF (the extraction
# of this session) and FORWARD_SOURCE, the inverter's name.

source [file join [file dirname [file normalize [info script]]] .. scripts layout_views.tcl]
read_views $::env(CORNER)
read_layout $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "parasitics [load_parasitics $::env(SPEF)]"

# This timer keeps a generated clock's latency from its first reading until
# every delay is thrown away, which takes 15 s here. The forwarded clocks,
# generated on their ports with hclk's edges, are therefore taken off, so
# that hclk's own arrival at each port follows each swap of a pair's cells
# (the same figure as the generated clock's, read afresh); every delay is
# thrown away only where the divider's output inverter, which sets hclk's
# own latency, changes.
set in [open $::env(PAIRS)]
set lines [split [string trim [read $in]] \n]
close $in
set waveforms {}
foreach line $lines {
  set port [lindex $line 0]
  if {![dict exists $waveforms $port]} {
    # A generated clock's edges are known once the timer has searched.
    get_property [sta::find_pin $port] arrival_max_rise
    dict set waveforms $port [lmap edge [[get_clocks $port] waveform] {sta::time_sta_ui $edge}]
    if {[llength [dict get $waveforms $port]] != 2} {
      error "forwarded clocks: no edges of $port"
    }
  }
}
foreach port [dict keys $waveforms] {
  delete_generated_clock [get_clocks $port]
}
set out [open $::env(OUT) w]
set source_now -
foreach line $lines {
  lassign $line port name cell port_cell source
  # The timer's replace_cell, since a swap in the database alone leaves
  # this timer's arrivals as they were.
  if {$source ne "-" && $source ne $source_now} {
    replace_cell [get_cells $::env(FORWARD_SOURCE)] $source
    sta::delays_invalid
    set source_now $source
  }
  set inst [$block findInst $name]
  set port_buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  replace_cell [get_cells $name] $cell
  replace_cell [get_cells [$port_buffer getName]] $port_cell
  set pin [sta::find_pin $port]
  lassign [dict get $waveforms $port] rise_edge fall_edge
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
close $out

# The hclk divider's run input, timed with the timer's preset and clear arcs
# switched on, at one corner in functional mode. Sign-off's timer does not
# follow an asynchronous clear on to a flop's output, so a path that does
# would pass it untimed. With the arcs on:
#   launch  no output of a flop with an asynchronous clear or preset may reach
#           the divider's D pin or a clock gate's enable, since a clock made
#           or stopped from such a path changes at no clock edge
#   run     setup and hold slack at the divider's D pin, both at least 0
#   copy    h_rst_n's fall through u_h_rst's clear must reach the first flop
#           of its lclk copy within two lclk periods of the lclk edge that
#           drops lrst_sync_n, the time that the divider's three-edge wait
#           gives it (specification, Resets)
# Environment: PLATFORM_DIR, CORNER, SDC, DEF, SPEF, REPORT; CASE, a script
# run after the layout is read, plants a bad case.

set ::sta_preset_clear_arcs_enabled 1
source [file join [file dirname [file normalize [info script]]] layout_views.tcl]
set corner $::env(CORNER)
read_views $corner
read_layout $::env(DEF)
read_sdc $::env(SDC)
set parasitics [load_parasitics $::env(SPEF)]
set_propagated_clock [all_clocks]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set lines {}
set failed 0
proc item {ok text} {
  lappend ::lines "[expr {$ok ? {pass} : {MISS}}] $text"
  if {!$ok} { set ::failed 1 }
}

proc pins_of {pattern} {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "divider run: no pin $pattern in $::env(DEF)"
  }
  return $pins
}

set div_d [pins_of u_clkrst/u_div/div_q*/D]
set copy_d [get_pins -quiet u_clkrst/u_h_rst_lsync/meta_q*/D]
set lrst_ck [pins_of u_clkrst/u_lrst_sync/sync_q*/CLK]
set h_rst_q [pins_of u_clkrst/u_h_rst/sync_q*/QN]

# flops with an asynchronous clear or preset, by the kit's pin names
set async_flops {}
foreach cell [get_cells -hierarchical *] {
  if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == RESETN"]] > 0
      || [llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SETN"]] > 0} {
    lappend async_flops $cell
  }
}
if {[llength $async_flops] == 0} {
  error "divider run: no flop with an asynchronous clear or preset in $::env(DEF)"
}
set enables [clock_gate_enables "divider run"]

# launch
set reached {}
foreach cell $async_flops {
  foreach q [get_pins -of_objects $cell -filter "direction == output"] {
    foreach path [find_timing_paths -through $q -to [concat $div_d $enables] \
                    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend reached "[get_full_name $q] to [get_full_name [get_property $path endpoint]]"
    }
  }
}
set reached [lsort -unique $reached]
if {[llength $reached] == 0} {
  item 1 "launch: none of [llength $async_flops] asynchronously cleared flops reaches the divider or one of [llength $enables] clock gate enables"
} else {
  foreach r [lrange $reached 0 9] {
    item 0 "launch: $r"
  }
}

# run
foreach {kind delay} {setup max hold min} {
  set paths [find_timing_paths -to $div_d -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    item 0 "run: no $kind path to [get_full_name $div_d]"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  item [expr {$slack >= 0}] [format "run: %s slack %.1f ps at %s from %s" $kind $slack [get_full_name $div_d] $start]
}

# copy
if {[llength $copy_d] == 0} {
  item 0 "copy: no lclk copy of h_rst_n (u_clkrst/u_h_rst_lsync)"
} else {
set_multicycle_path 2 -setup -from $lrst_ck -to $copy_d
set paths [find_timing_paths -from $lrst_ck -through $h_rst_q -to $copy_d -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  item 0 "copy: no path from u_lrst_sync through u_h_rst's clear to [get_full_name $copy_d]"
} else {
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  item [expr {$slack >= 0}] [format "copy: slack %.1f ps within two lclk periods at %s, arrival %.1f ps" \
    $slack [get_full_name $copy_d] $arrival]
}
}

set mode [file rootname [file tail $::env(SDC)]]
set handle [open $::env(REPORT) w]
puts $handle "divider run, $mode at $corner with preset and clear arcs, parasitics $parasitics, layout $::env(DEF)"
foreach line $lines {
  puts $handle $line
}
close $handle
exit $failed

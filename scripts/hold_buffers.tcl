# Hold-buffer area by clock domain, against the standard-cell area
# Environment: PLATFORM_DIR, CORNER, DEF, REPORT and optionally CASE

source [file join [file dirname [file normalize [info script]]] layout_views.tcl]
read_views $::env(CORNER)
read_layout $::env(DEF)
source $script_dir/clock_roots.tcl
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set limit 8.0
# The hold repair names each buffer that it inserts hold<N>.
set hold_name {^hold[0-9]+$}

# The register and SRAM inputs ({instance pin}) and the output ports that a
# net reaches through logic
proc endpoints {net} {
  set found {}
  set nets [list $net]
  set seen {}
  for {set next 0} {$next < [llength $nets]} {incr next} {
    set net [lindex $nets $next]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend found [list $inst [[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}

# The registers that launch into a net through logic.
proc launchers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  for {set next 0} {$next < [llength $nets]} {incr next} {
    set net [lindex $nets $next]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
    }
  }
  return $found
}

# The clock pin that checks an endpoint is a flop's only clock pin, or the
# SRAM clock with a timing check on that pin.
foreach cell [get_cells -hierarchical *] {
  dict set sta_cell [sta::sta_to_db_inst $cell] $cell
}
proc checking_clock {inst pin} {
  set clocks {}
  set data ""
  foreach candidate [get_pins -of_objects [dict get $::sta_cell $inst]] {
    if {[get_property $candidate direction] ne "input"} { continue }
    if {[get_property $candidate is_clock]} { lappend clocks $candidate }
    if {[get_property $candidate name] eq $pin} { set data $candidate }
  }
  if {[llength $clocks] > 1 && $data ne ""} {
    set related {}
    foreach clock $clocks {
      if {[llength [get_timing_edges -from $clock -to $data]] > 0} { lappend related $clock }
    }
    set clocks $related
  }
  if {[llength $clocks] != 1} {
    error "hold buffers: [llength $clocks] clock pins check [$inst getName]/$pin"
  }
  return [sta::sta_to_db_pin [lindex $clocks 0]]
}

# hold buffers and the domains they feed
set total_area 0.0
set buffers 0
set mixed 0
array set area {lclk 0.0 hclk 0.0 pxclk 0.0 fclk 0.0}
array set count {lclk 0 hclk 0 pxclk 0 fclk 0}
foreach inst [$block getInsts] {
  set total_area [expr {$total_area + [cell_area $inst]}]
  if {![regexp $hold_name [lindex [split [$inst getName] /] end]]} { continue }
  incr buffers
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$output eq "" || $output eq "NULL"} {
    error "hold buffers: [$inst getName] drives no net"
  }
  set votes {}
  foreach end [endpoints $output] {
    lassign $end target pin
    if {$target eq "port"} {
      # An output port is checked outside, against the clock that launches it.
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      }
      foreach source [launchers $input] {
        if {![[$source getMaster] isBlock]} {
          dict incr votes [domain_of [checking_clock $source D]]
        }
      }
    } else {
      dict incr votes [domain_of [checking_clock $target $pin]]
    }
  }
  if {[dict size $votes] == 0} {
    error "hold buffers: [$inst getName] feeds no register, SRAM or port"
  }
  if {[dict size $votes] > 1} { incr mixed }
  set domain [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
  set area($domain) [expr {$area($domain) + [cell_area $inst]}]
  incr count($domain)
}

# report
set hold_area [expr {$area(lclk) + $area(hclk) + $area(pxclk) + $area(fclk)}]
set share [expr {100.0 * $hold_area / $total_area}]
set report [open $::env(REPORT) w]
foreach out [list stdout $report] {
  puts $out "Hold buffers by clock domain, $::def"
  puts $out [format "Standard-cell area %.1f um2 (macros, taps, fill and decaps left out), limit %.0f%%" $total_area $limit]
  puts $out ""
  puts $out [format "%-8s %8s %10s %8s" Domain Buffers "Area um2" "Share %"]
  foreach domain {lclk hclk pxclk fclk} {
    puts $out [format "%-8s %8d %10.2f %8.2f" $domain $count($domain) $area($domain) \
      [expr {100.0 * $area($domain) / $total_area}]]
  }
  puts $out [format "%-8s %8d %10.2f %8.2f" total $buffers $hold_area $share]
  puts $out ""
  puts $out "A buffer counts in the domain of the registers and SRAM pins that it feeds, or of the"
  puts $out "register that launches an output port. $mixed fed more than one domain and count in the"
  puts $out "domain of most of their endpoints."
  puts $out [format "%s hold buffers %.2f%% of the standard-cell area, limit %.0f%%" \
    [expr {$share > $limit ? "MISS" : "pass"}] $share $limit]
}
close $report
if {$share > $limit} {
  exit 1
}

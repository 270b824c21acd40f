# Clock tree figures at one scene: insertion and skew by domain, the lclk
# and hclk crossing registers, and the fabric stages against the fclk mean.
# A register's latency is the middle of its early and late clock arrival,
# so the 5% derates widen neither figure. The divider flop, whose output is
# a clock, counts in no domain, and the SRAMs are reported apart.

# Registers that drive the source of a generated clock.
proc divider_cells {} {
  set cells {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} { continue }
    foreach cell [get_fanin -to [get_property $clock sources] -only_cells -startpoints_only] {
      lappend cells [get_full_name $cell]
    }
  }
  return $cells
}

proc register_latencies {clock scene {macros 0}} {
  set found {}
  set head "([get_name [get_clocks $clock]] ^) r "
  set dividers [divider_cells]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_full_name [$pin instance]]
    if {$cell in $dividers} { continue }
    set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    if {$macros != $macro} { continue }
    with_output_to_variable text {report_arrival -scene $scene $pin}
    set at [string first $head $text]
    if {$at < 0} { continue }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "clock report: no arrival of $clock at [get_full_name $pin]"
    }
    dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $found
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# Registers at either end of a path between two clocks, by clock pin.
proc crossing_pins {from to} {
  set pins {}
  foreach delay {max min} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                   -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      foreach pin [list [$end startpoint] [$end endpoint]] {
        set cell [get_full_name [$pin instance]]
        foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
          dict set pins [get_full_name $clock_pin] $cell
        }
      }
    }
  }
  return [dict keys $pins]
}

proc report_tree {scene file} {
  set handle [open $file w]
  puts $handle "clock tree at $scene (ps): registers, insertion least, mean and most, skew"
  foreach clock {lclk hclk pxclk fclk} {
    set latency($clock) [register_latencies $clock $scene]
    lassign [spread [dict values $latency($clock)]] low mean high skew
    set mean_of($clock) $mean
    puts $handle [format "  %-6s %6d  %6.1f %6.1f %6.1f  %5.1f" $clock [dict size $latency($clock)] $low $mean $high $skew]
  }

  # SRAM clock pins against their domain's mean
  foreach clock {lclk hclk pxclk} {
    set offsets {}
    dict for {pin time} [register_latencies $clock $scene 1] {
      lappend offsets [expr {$time - $mean_of($clock)}]
    }
    if {[llength $offsets] > 0} {
      puts $handle [format "  %-6s %d SRAM clock pins, %.1f to %.1f from the mean" $clock [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }

  # lclk and hclk crossing registers
  set crossing {}
  foreach pin [concat [crossing_pins lclk hclk] [crossing_pins hclk lclk]] {
    foreach clock {lclk hclk} {
      if {[dict exists $latency($clock) $pin]} {
        dict set crossing $pin [dict get $latency($clock) $pin]
      }
    }
  }
  if {[dict size $crossing] > 0} {
    lassign [spread [dict values $crossing]] low mean high skew
    puts $handle [format "  lclk and hclk crossing registers %d: %.1f to %.1f, skew %.1f" \
      [dict size $crossing] $low $high $skew]
  } else {
    puts $handle "  lclk and hclk crossing registers: none found"
  }

  # fabric port registers against the fclk mean
  foreach stage {u_fab_a u_fab_c} {
    set worst 0.0
    set count 0
    dict for {pin time} $latency(fclk) {
      if {![string match "*/$stage/*" $pin]} { continue }
      set worst [expr {max($worst, abs($time - $mean_of(fclk)))}]
      incr count
    }
    puts $handle [format "  fclk %s: %d registers within %.1f of the mean" $stage $count $worst]
  }
  close $handle
}

# The number that a one-line report prints.
proc report_figure {command args} {
  with_output_to_variable text {$command {*}$args -digits 1}
  if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> value]} {
    error "report: no figure in '$text'"
  }
  return $value
}

# Area of the hold buffers that the repairs added, by the clocks that launch
# the data through them, against the area of all standard cells.
proc report_hold_buffers {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0.0
  set hold 0.0
  set count 0
  set by_clock {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total [expr {$total + $area}]
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} { continue }
    set hold [expr {$hold + $area}]
    incr count
    set output [lindex [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] \
      -filter "direction == output"] 0]
    set clocks [lsort -unique [lmap clock [get_property $output clock_domains] { get_name $clock }]]
    if {[llength $clocks] == 0} { set clocks none }
    foreach clock $clocks {
      set before [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : 0.0}]
      dict set by_clock $clock [expr {$before + $area / [llength $clocks]}]
    }
  }
  set handle [open $file w]
  puts $handle [format "hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $count $hold [expr {100.0 * $hold / $total}] $total]
  foreach clock [lsort [dict keys $by_clock]] {
    puts $handle [format "  %-10s %8.1f um2 %6.2f%%" $clock [dict get $by_clock $clock] \
      [expr {100.0 * [dict get $by_clock $clock] / $total}]]
  }
  close $handle
}

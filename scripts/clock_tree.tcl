# Clock insertion delay and skew by domain, and skew at the lclk and hclk crossing registers
# Environment: PLATFORM_DIR, CORNER, DEF, MODE, SDC, SPEF, REPORT and optionally CASE

source [file join [file dirname [file normalize [info script]]] layout_views.tcl]
set corner $::env(CORNER)
read_views $corner
read_layout $::env(DEF)
source $script_dir/clock_roots.tcl
set mode $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which would leave the gated registers without an arrival in shift mode.
# scan_en reaches no clock pin but through those gates, so its case is lifted.
unset_case_analysis [get_ports scan_en]
set parasitics [load_parasitics $::env(SPEF)]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

# limits (ps)
set max_skew 80.0
set max_insertion {lclk 350.0 hclk 420.0}
set max_forward_stretch 5.0

# A sink's latency is the middle of its early and late arrival, so that the
# 5% derates widen no figure.
proc latency {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set edge [lindex [[lindex $clocks 0] waveform] 0]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2.0 - $edge}]
}

# dividers behind the clock roots
set dividers {}
foreach root [dict keys $roots] {
  foreach input [[$block findInst $root] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
    set driver [[$input getNet] getFirstOutput]
    for {set depth 0} {$depth < 16 && $driver ne "NULL"} {incr depth} {
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set dividers [$inst getName] 1
        break
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
      if {[llength $inputs] != 1} { break }
      set driver [[[lindex $inputs 0] getNet] getFirstOutput]
    }
  }
}

# register and SRAM clock pins, without clock gates and dividers
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[get_property [$pin instance] is_clock_gate] || [dict exists $dividers [[$iterm getInst] getName]]} {
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical -filter "is_macro == 1" *] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    dict set sinks [get_full_name $pin] $pin
  }
}
if {[dict size $sinks] == 0} {
  error "no clock sinks"
}
dict for {name pin} $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  set domain [domain_of $iterm]
  dict set arrival $domain $name [latency $pin]
  dict set cell_domain [[$iterm getInst] getName] $domain
  dict set cell_pin [[$iterm getInst] getName] $name
}

# The crossing registers are the lclk and hclk flops with a path to or from
# the other domain, found through the logic between flops.
proc flops_reached {cells direction} {
  set nets {}
  foreach name $cells {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {($direction eq "forward" && [$iterm isOutputSignal]) || ($direction eq "backward" && $pin eq "D")} {
        if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
    }
  }
  set seen {}
  set found {}
  for {set next 0} {$next < [llength $nets]} {incr next} {
    set net [lindex $nets $next]
    if {[dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} { continue }
    dict set seen $net 1
    if {$direction eq "forward"} {
      set cells {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend cells [$iterm getInst] [[$iterm getMTerm] getName] }
      }
    } else {
      set driver [$net getFirstOutput]
      set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst] Q]}]
    }
    foreach {inst pin} $cells {
      set master [$inst getMaster]
      if {[$master isBlock]} { continue }
      if {[$master isSequential]} {
        if {$pin eq "D" || $direction eq "backward"} { dict set found [$inst getName] 1 }
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} { continue }
        if {($direction eq "forward" && [$iterm isOutputSignal]) || ($direction eq "backward" && [$iterm isInputSignal])} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set flops {lclk {} hclk {}}
dict for {cell domain} $cell_domain {
  if {$domain in {lclk hclk} && ![[[$block findInst $cell] getMaster] isBlock]} {
    dict lappend flops $domain $cell
  }
}
set crossing {}
foreach {from to} {lclk hclk hclk lclk} {
  foreach direction {forward backward} {
    foreach cell [flops_reached [dict get $flops $from] $direction] {
      if {[dict exists $cell_domain $cell] && [dict get $cell_domain $cell] eq $to} {
        dict set crossing $cell $to
      }
    }
  }
}
dict for {cell domain} $crossing {
  set pin [dict get $cell_pin $cell]
  dict set arrival crossing $pin [dict get $arrival $domain $pin]
}

# report
set misses 0
set report [open $::env(REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
proc judge {ok text} {
  if {!$ok} { incr ::misses }
  say "[expr {$ok ? {pass} : {MISS}}] $text"
}
# In shift every root passes sclk and each chain stays in one tree, so the
# trees are judged one by one. lclk and hclk, their insertion and their
# crossing exist in func only.
if {$mode ne "func"} {
  dict set arrival sclk [concat {*}[dict values [dict filter $arrival key lclk hclk pxclk fclk]]]
}
say "clock tree, $mode at $corner, parasitics $parasitics, layout $def"
say [format "%-9s %6s %9s %9s %7s  (ps)" group sinks earliest latest skew]
foreach group {lclk hclk pxclk fclk crossing sclk} {
  if {$group eq "sclk" && $mode eq "func"} { continue }
  if {![dict exists $arrival $group]} {
    judge 0 "$group: no sinks found"
    continue
  }
  set times [dict get $arrival $group]
  set order [lsort -real -stride 2 -index 1 $times]
  lassign [lrange $order 0 1] first_pin low
  lassign [lrange $order end-1 end] last_pin high
  set skew [expr {$high - $low}]
  say [format "%-9s %6d %9.1f %9.1f %7.1f" $group [dict size $times] $low $high $skew]
  if {$mode eq "func" || $group in {lclk hclk pxclk fclk}} {
    judge [expr {$skew <= $max_skew}] [format "%s skew %.1f ps, limit %.0f (%s to %s)" \
      $group $skew $max_skew $first_pin $last_pin]
  } else {
    say [format "info %s skew %.1f ps, not judged (%s to %s)" $group $skew $first_pin $last_pin]
  }
  if {$mode eq "func" && [dict exists $max_insertion $group]} {
    set limit [dict get $max_insertion $group]
    judge [expr {$high <= $limit}] [format "%s insertion %.1f ps, limit %.0f (%s)" $group $high $limit $last_pin]
  }
}

# forwarded clocks
# Each forwarded clock's rise must reach its pin within half of lclk's
# period less forward_reserve at SS, and its high phase may differ from the
# waveform's by at most max_forward_stretch at SS and FF.
if {$mode eq "func"} {
  set forward_bound [expr {$::env(LCLK_PERIOD_PS) / 2.0 - $forward_reserve}]
  foreach port {phy_hclk s_axi_hclk} {
    set pin [sta::find_pin $port]
    lassign [lmap edge [[get_clocks $port] waveform] {sta::time_sta_ui $edge}] rise_edge fall_edge
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e9 || abs($fall) > 1e9} {
      judge 0 "$port: no clock arrival at its pin"
      continue
    }
    set stretch [expr {$fall - $rise - ($fall_edge - $rise_edge)}]
    set rise [expr {$rise - $rise_edge}]
    if {$corner eq "SS"} {
      judge [expr {$rise <= $forward_bound}] [format "%s rise at the pin %.1f ps, bound %.1f" $port $rise $forward_bound]
    } else {
      say [format "info %s rise at the pin %.1f ps, bounded at SS" $port $rise]
    }
    if {$corner in {SS FF}} {
      judge [expr {abs($stretch) <= $max_forward_stretch}] [format "%s high phase %+.1f ps off, limit %.0f" \
        $port $stretch $max_forward_stretch]
    } else {
      say [format "info %s high phase %+.1f ps off, judged at SS and FF" $port $stretch]
    }
  }
}
if {$mode ne "func"} {
  say "In $mode each group is sclk through that domain's tree, judged for skew alone. The crossing"
  say "registers and all sclk sinks together are shown for information."
}
close $report
if {$misses > 0} {
  puts "clock tree: $misses misses"
  exit 1
}

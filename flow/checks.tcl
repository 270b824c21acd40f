# Checks that stop a stage

# supply pins on their nets
proc check_supplies {block} {
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "supplies: [llength $loose] pins unconnected, such as [lrange $loose 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# macros fixed, inside the core, on the grid and apart
proc check_macros {block} {
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  if {[llength $faults] > 0} {
    error "macros: [join $faults {; }]"
  }
  puts "macros: [expr {[llength $boxes] / 5}] legal"
}

# No unconstrained endpoint in the mode. An endpoint that check_setup lists
# still counts as constrained where an exception bounds it (its slack is
# finite), and so does an output port that forwards a clock.
proc check_constraints {mode report} {
  set_mode $mode
  check_setup -verbose -unconstrained_endpoints > $report.endpoints
  check_setup -verbose -no_clock -loops -generated_clocks > $report
  set handle [open $report.endpoints]
  set listed [split [read $handle] \n]
  close $handle
  file delete $report.endpoints
  set open {}
  foreach line $listed {
    if {![regexp {^  (\S+)$} $line -> name]} { continue }
    set pattern [string map {[ \\[ ] \\]} $name]
    set port [get_ports -quiet $pattern]
    set object [expr {[llength $port] ? $port : [get_pins -quiet $pattern]}]
    if {[llength $object] == 0} {
      error "constraints: check_setup names $name, which is neither port nor pin"
    }
    if {[get_property $object slack_max] ne "INF"} { continue }
    if {[llength $port] && [llength [get_property $port clocks]] > 0} { continue }
    lappend open $name
  }
  set handle [open $report a]
  if {[llength $open] > 0} {
    puts $handle "[llength $open] endpoints are unconstrained in mode $mode:"
    puts $handle "  [join $open "\n  "]"
  }
  close $handle
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {[string trim $text] ne ""} {
    puts $text
    error "constraints: gaps in mode $mode ($report)"
  }
}

# Worst setup path of each class, a class being the units that launch and
# capture it, for the clocks named, as the flow times the mode. The clock is
# the endpoint's.
proc report_path_classes {mode clocks report {count 3000}} {
  set paths [find_timing_paths -scenes ${mode}_$::corner -path_delay max -group_path_count $count \
               -endpoint_path_count 1 -sort_by_slack]
  set out [open $report w]
  foreach clock $clocks {
    set worst [dict create]
    foreach path $paths {
      set endpoint_clock [get_property $path endpoint_clock]
      if {$endpoint_clock eq "" || [get_name $endpoint_clock] ne $clock} { continue }
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
      set class "[unit_of $from] -> [unit_of $to]"
      set slack [get_property $path slack]
      if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $from $to]
      }
    }
    set rows {}
    dict for {class entry} $worst {
      lappend rows [concat [list $class] $entry]
    }
    puts $out "$clock: worst setup slack by class (ps), of the $count worst endpoints of each group"
    foreach row [lsort -real -index 1 $rows] {
      lassign $row class slack from to
      puts $out [format "  %8.1f  %-28s %s -> %s" $slack $class $from $to]
    }
    puts $out ""
  }
  close $out
}

# A unit is the first level of the hierarchy; generate blocks and indices
# of a unit's copies stay in its name, such as u_pacefifo2.
proc unit_of {name} {
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  return "port"
}

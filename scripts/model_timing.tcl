# Port timing of the block BLOCK at one corner, of the routed block alone
# (TIMED=block) or of its Liberty model as the one cell of a top (TIMED=model)
# Environment: BLOCK, PLATFORM_DIR, CORNER, VIEWS_DIR, TIMED, REPORT and, for the
# model, FLAT with the block's report to compare against and optionally
# MODEL_LIB in place of the corner's model in VIEWS_DIR

source [file join [file dirname [file normalize [info script]]] layout_views.tcl]
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set part $::env(BLOCK)
read_views $corner

# A model may be optimistic by this much (ps) at a port, against the block.
set tolerance 1.0

if {$::env(TIMED) eq "block"} {
  read_verilog $views/$part.v
  link_design $part
  read_spef $views/${part}_$corner.spef
  set block_model 0
} elseif {$::env(TIMED) eq "model"} {
  set model $views/${part}_$corner.lib
  if {[info exists ::env(MODEL_LIB)]} {
    set model $::env(MODEL_LIB)
  }
  if {![file exists $model]} {
    error "no model $model"
  }
  read_lef $views/$part.lef
  read_liberty $model

  # a top with the model as its one cell, every pin on a port of its name
  set buses {}
  foreach pin [get_lib_pins ${part}_$corner/$part/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} { continue }
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set ports {}
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    lappend ports $name
    set range ""
    if {[llength $bits] > 0} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [file rootname $::env(REPORT)]_top.v
  set handle [open $wrapper w]
  puts $handle "module ${part}_top ([join $ports {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $part u_dptx (\n[join $connections ,\n]\n  );"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${part}_top
  set block_model 1
} else {
  error "TIMED must be block or model, not $::env(TIMED)"
}

source $script_dir/model_ports.sdc

# other port drivers and loads than the budgets', and another driver of the
# held test controls
if {[info exists ::env(PORT_DRIVER)]} {
  set_driving_cell -lib_cell $::env(PORT_DRIVER) -pin Y [all_inputs]
}
if {[info exists ::env(HELD_DRIVER)]} {
  set_driving_cell -lib_cell $::env(HELD_DRIVER) -pin Y [get_ports {test_mode scan_en}]
}
if {[info exists ::env(PORT_LOAD)]} {
  set_load $::env(PORT_LOAD) [all_outputs]
}

set interfaces {
  "pixel in"       {px_valid px_data[*] px_sof px_eof}
  "pixel out"      {px_ready}
  "AXI in"         {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}
  "AXI out"        {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                    s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}
  "PHY data out"   {phy_tx_data[*]}
  "PHY status in"  {phy_lane_ready[*] phy_pll_locked}
  "fabric in"      {fab_in_valid fab_in_data[*]}
  "fabric out"     {fab_out_valid fab_out_data[*]}
}
set forwarded {phy_hclk s_axi_hclk}

# Worst setup and hold slack of the paths from or to each port but the clock
# pins and the held test controls; a port without a check gives "-". The
# slack at a port is that of its worst path.
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_pins [get_full_name $source]
  }
}
proc port_slack {port delay} {
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]] == 0} {
    return -
  }
  set slack [get_property $port slack_$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return -
  }
  return [format %.2f $slack]
}
set slacks {}
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in $clock_pins || [sta::pin_case_logic_value [sta::find_pin $port]] in {0 1}} { continue }
  dict set slacks $port [list [port_slack [get_ports $port] max] [port_slack [get_ports $port] min]]
}

# early and late arrival of a forwarded clock's rising edge at its pin
proc clock_arrival {port} {
  with_output_to_variable text [list report_arrival $port]
  foreach line [split $text \n] {
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [list [format %.2f $early] [format %.2f $late]]
    }
  }
  error "no rising arrival of $port in '$text'"
}

if {$::env(TIMED) eq "block"} {
  set report [open $::env(REPORT) w]
  puts $report "# port timing of the routed block at $corner (ps): setup and hold slack of each"
  puts $report "# port, \"-\" without a check; early and late arrival of each forwarded clock"
  puts $report "corner $corner"
  dict for {port values} $slacks {
    puts $report "port $port [join $values]"
  }
  foreach port $forwarded {
    puts $report "clock $port [join [clock_arrival $port]]"
  }
  close $report
} else {

  # the block's report, read whole
  set flat {}
  set arrivals {}
  set handle [open $::env(FLAT)]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    if {$line eq "" || [string match #* $line]} { continue }
    if {[regexp {^corner (\S+)$} $line -> flat_corner]} {
      continue
    } elseif {[regexp {^port (\S+) (-|-?[0-9.]+) (-|-?[0-9.]+)$} $line -> port setup hold]} {
      dict set flat $port [list $setup $hold]
    } elseif {[regexp {^clock (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> port early late]} {
      dict set arrivals $port [list $early $late]
    } else {
      error "$::env(FLAT) line $number unparsed: '$line'"
    }
  }
  close $handle
  if {![info exists flat_corner] || $flat_corner ne $corner} {
    error "$::env(FLAT) is not a report of $corner"
  }
  foreach port $forwarded {
    if {![dict exists $arrivals $port]} {
      error "$::env(FLAT) has no arrival of $port"
    }
  }
  dict for {port values} $slacks {
    if {![dict exists $flat $port]} {
      error "$::env(FLAT) has no line for port $port"
    }
  }

  # Model minus block, of each port and check. A positive difference means that
  # the model is optimistic. A check of the block that the model lacks fails.
  set failures {}
  set worst {}
  set compared 0
  dict for {port values} $flat {
    set group other
    foreach {name patterns} $interfaces {
      foreach pattern $patterns {
        if {[string match [string map {\[ \\[ \] \\]} $pattern] $port]} {
          set group $name
        }
      }
    }
    foreach check {setup hold} block $values {
      if {$block eq "-"} { continue }
      if {![dict exists $slacks $port] || [lindex [dict get $slacks $port] [lsearch {setup hold} $check]] eq "-"} {
        lappend failures "MISSING $port $check: the block has $block ps and the model no check"
        continue
      }
      set model [lindex [dict get $slacks $port] [lsearch {setup hold} $check]]
      set diff [expr {$model - $block}]
      incr compared
      if {$diff > $tolerance} {
        lappend failures [format "OPTIMISTIC %s %s: model %.2f, block %.2f, by %.2f ps" $port $check $model $block $diff]
      }
      foreach extreme {most least} compare {> <} {
        set key [list $group $check $extreme]
        if {![dict exists $worst $key] || [expr "$diff $compare [lindex [dict get $worst $key] 0]"]} {
          dict set worst $key [list $diff $port]
        }
      }
    }
  }

  # The model's window of each forwarded clock must hold the block's.
  set clocks {}
  foreach port $forwarded {
    lassign [clock_arrival $port] early late
    lassign [dict get $arrivals $port] block_early block_late
    lappend clocks [list $port $early $block_early $late $block_late]
    if {$early - $block_early > $tolerance} {
      lappend failures "OPTIMISTIC $port early arrival: model $early, block $block_early"
    }
    if {$block_late - $late > $tolerance} {
      lappend failures "OPTIMISTIC $port late arrival: model $late, block $block_late"
    }
  }

  set report [open $::env(REPORT) w]
  puts $report "# the Liberty model against the routed block at $corner (ps), model minus block of"
  puts $report "# the slack at each port: the most optimistic (largest) and most pessimistic"
  puts $report "# (smallest) difference of each interface, with its port"
  puts $report [format "%-14s %-5s %8s %-18s %8s %-18s" interface check largest port smallest port]
  foreach {name patterns} [concat $interfaces {other {}}] {
    foreach check {setup hold} {
      if {![dict exists $worst [list $name $check most]]} { continue }
      lassign [dict get $worst [list $name $check most]] most most_port
      lassign [dict get $worst [list $name $check least]] least least_port
      puts $report [format "%-14s %-5s %8.2f %-18s %8.2f %-18s" $name $check $most $most_port $least $least_port]
    }
  }
  puts $report "# forwarded clocks' rising edge at the pin, early and late: model, block"
  foreach row $clocks {
    puts $report [format "%-14s early %8.2f %8.2f   late %8.2f %8.2f" {*}$row]
  }
  foreach failure $failures {
    puts $report $failure
  }
  if {[llength $failures] == 0} {
    puts $report "pass $corner: $compared checks of [dict size $flat] ports, none optimistic by more than $tolerance ps"
  } else {
    puts $report "FAIL $corner: [llength $failures] of $compared checks fail"
  }
  close $report
  if {[llength $failures] > 0} {
    error "model timing $corner: [llength $failures] checks fail, first [lindex $failures 0]"
  }
}

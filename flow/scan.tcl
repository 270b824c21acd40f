# Scan flops and chains

proc scan_master_base {master} {
  if {[regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]} {
    return [list $base $suffix]
  }
  return [list $master ""]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc is_flop {inst} {
  return [[$inst getMaster] isSequential]
}

proc is_single_input {inst} {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} { incr inputs }
  }
  return [expr {$inputs == 1}]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

# Walks back from a net through buffers and inverters; returns the driving
# flop, the port, or "" where logic of more inputs drives it.
proc source_through_buffers {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    if {[string match "*dbBTerm*" $driver]} { return $driver }
    set inst [$driver getInst]
    if {[is_flop $inst]} { return $inst }
    if {![is_single_input $inst]} { return "" }
    set net [[input_iterm $inst] getNet]
  }
  return ""
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach {plain scan} $::scan_swap {
    set swap($plain) $scan
  }

  # The divider behind a generated clock on a cell pin stays plain.
  set keep {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} { continue }
    foreach pin [get_property $clock sources] {
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "" || $term eq "NULL"} { continue }
      set inst [$term getInst]
      set source [source_through_buffers [[input_iterm $inst] getNet]]
      if {$source ne "" && ![string match "*dbBTerm*" $source]} {
        lappend keep [$source getName]
      }
    }
  }

  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set inverters 0
  foreach inst [$block getInsts] {
    lassign [scan_master_base [[$inst getMaster] getName]] base suffix
    if {![info exists swap($base)]} { continue }
    set name [$inst getName]
    if {[lsearch -exact $keep $name] >= 0} { continue }
    if {[string match $::scan_keep_plain $name]} { continue }
    set master [$db findMaster $swap($base)$suffix]
    if {$master eq "NULL"} {
      error "scan: no master $swap($base)$suffix"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    set groupof [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    if {$groupof ne "NULL"} { $groupof addInst $flop }
    foreach {pin net} $nets {
      if {$net eq "NULL"} { continue }
      if {$pin eq "Q"} {
        # The scan flops have QN alone: an inverter gives Q back.
        set inverted [odb::dbNet_create $block "${name}_qn"]
        [$flop findITerm QN] connect $inverted
        set inverter [odb::dbInst_create $block [$db findMaster "INVx2$suffix"] "${name}_q"]
        [$inverter findITerm A] connect $inverted
        [$inverter findITerm Y] connect $net
        incr inverters
      } else {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped, $inverters inverters for Q, [llength $keep] kept plain ([join $keep {, }])"
}

# Flops of one clock domain in func mode, by register query.
proc domain_flops {clock} {
  set names {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    lassign [scan_master_base [[$inst getMaster] getName]] base suffix
    if {[string match SDFH* $base]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# A flop that samples another domain, a port or a reset synchronizer is a
# synchronizer's first stage or like it, and no chain may end on one.
proc samples_other_domain {inst domain_of} {
  upvar $domain_of domain
  set source [source_through_buffers [[$inst findITerm D] getNet]]
  if {$source eq ""} { return 0 }
  if {[string match "*dbBTerm*" $source]} { return 1 }
  set name [$source getName]
  if {![info exists domain($name)]} { return 1 }
  return [expr {$domain($name) ne $domain([$inst getName])}]
}

# Every domain gets a chain, and each further chain goes to the domain
# whose chains are longest, which keeps the longest chain short.
proc share_chains {counts total} {
  set shares {}
  foreach {domain count} $counts {
    dict set shares $domain 1
  }
  for {set given [dict size $shares]} {$given < $total} {incr given} {
    set best ""
    foreach {domain count} $counts {
      set length [expr {double($count) / [dict get $shares $domain]}]
      if {$best eq "" || $length > $longest} {
        set best $domain
        set longest $length
      }
    }
    dict incr shares $best
  }
  return $shares
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Hangs the chain's last flop on scan_out, in place of the tie from the RTL.
proc drive_scan_out {block index net} {
  set port [port_net $block "scan_out\[$index\]"]
  set driver [net_driver $port]
  if {$driver ne "" && ![string match "*dbBTerm*" $driver]} {
    set inst [$driver getInst]
    if {[is_single_input $inst] && ![is_flop $inst]} {
      set input [input_iterm $inst]
      set tie [$input getNet]
      $input disconnect
      $input connect $net
      drop_unused_tie $tie
      return
    }
    $driver disconnect
    drop_unused_tie $port
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] "scan_out_buffer_$index"]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $port }
  }
}

proc drop_unused_tie {net} {
  if {$net eq "NULL"} { return }
  set driver [net_driver $net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads == 0} {
    if {$driver ne "" && ![string match "*dbBTerm*" $driver]} {
      set inst [$driver getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc scan_stitch {chains_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # domains by clock
  set counts {}
  foreach clock $::scan_domains {
    set flops($clock) [domain_flops $clock]
    foreach name $flops($clock) {
      if {[info exists domain($name)]} {
        error "scan: $name is clocked by $domain($name) and $clock"
      }
      set domain($name) $clock
    }
    lappend counts $clock [llength $flops($clock)]
  }
  set loose {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists domain([$inst getName])]} {
      lappend loose [$inst getName]
    }
  }
  if {[llength $loose] > 0} {
    error "scan: [llength $loose] scan flops in no domain of $::scan_domains, such as [lrange $loose 0 4]"
  }
  set shares [share_chains $counts $::scan_chains]

  # chains by location: bands of equal count, a serpentine inside each
  set chains {}
  foreach clock $::scan_domains {
    set placed {}
    foreach name $flops($clock) {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      lappend placed [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set placed [lsort -real -index 2 $placed]
    set share [dict get $shares $clock]
    set total [llength $placed]
    for {set chain 0} {$chain < $share} {incr chain} {
      set first [expr {$chain * $total / $share}]
      set last [expr {($chain + 1) * $total / $share - 1}]
      set members [lrange $placed $first $last]
      set bottom [lindex $members 0 2]
      set rows {}
      foreach member $members {
        set row [expr {int(([lindex $member 2] - $bottom) / $::scan_band)}]
        lappend rows [list [lindex $member 0] $row [expr {$row % 2 ? -[lindex $member 1] : [lindex $member 1]}]]
      }
      set order {}
      foreach member [lsort -integer -index 1 [lsort -real -index 2 $rows]] {
        lappend order [lindex $member 0]
      }
      # end on a flop that samples its own domain
      set end [llength $order]
      while {$end > 0 && [samples_other_domain [$block findInst [lindex $order [expr {$end - 1}]]] domain]} {
        incr end -1
      }
      if {$end == 0} {
        error "scan: every flop of a $clock chain samples another domain"
      }
      if {$end < [llength $order]} {
        set tail [lindex $order [expr {$end - 1}]]
        set order [concat [lreplace $order [expr {$end - 1}] [expr {$end - 1}]] [list $tail]]
      }
      lappend chains [list $clock $order]
    }
  }

  # stitching
  set handle [open $chains_file w]
  puts $handle "# chain domain flops, then the flops from scan_in to scan_out"
  set index 0
  foreach chain $chains {
    lassign $chain clock order
    set net [port_net $block "scan_in\[$index\]"]
    foreach name $order {
      set inst [$block findInst $name]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $net
      set net [output_net $block $inst QN]
    }
    drive_scan_out $block $index $net
    puts $handle "chain $index $clock [llength $order]"
    foreach name $order {
      puts $handle "  $name"
    }
    puts "scan: chain $index on $clock, [llength $order] flops"
    incr index
  }
  close $handle
}

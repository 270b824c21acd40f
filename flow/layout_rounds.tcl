# Procedures of the change stage on a routed layout

# extracted wires
proc extract_wires {} {
  if {[info commands extract_for_timing] ne ""} {
    extract_for_timing
    return
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::reports/extracted.spef
  read_spef $::reports/extracted.spef
}

proc restore_constraints {} {
  read_constraints $::env(SDC) -mode func
  read_constraints $::env(SDC_SHIFT) -mode shift
  set_mode func
}

# The worst slack of one scene, over its path groups.
proc scene_slack {scene delay} {
  with_output_to_variable text {report_check_types -scenes $scene -${delay}_delay -digits 1}
  set slacks [lmap {line slack} [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+)\s*$} $text] { set slack }]
  if {[llength $slacks] == 0} {
    error "report: no $delay slack at $scene"
  }
  return [tcl::mathfunc::min {*}$slacks]
}
proc worst_slack {delay} {
  lmap scene [list func_$::corner func_FF shift_$::corner shift_FF] { scene_slack $scene $delay }
}
proc scene_figures {} {
  lmap scene [list func_$::corner func_FF shift_$::corner shift_FF] {
    format "%s: setup WNS %s ps, hold WNS %s ps" $scene [scene_slack $scene max] [scene_slack $scene min]
  }
}
proc report_scenes {folder} {
  foreach mode {func shift} {
    foreach scene [list ${mode}_$::corner ${mode}_FF] {
      report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded \
        -digits 1 > $folder/setup_$scene.rpt
      report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded \
        -digits 1 > $folder/hold_$scene.rpt
    }
  }
}

# Locks every placed cell but fill, or only the named ones; returns their
# names, since a netlist update may remove some of them.
proc lock_placed_cells {fill_cells {names {}}} {
  set locked {}
  if {[llength $names] > 0} {
    set insts [lmap name $names { [ord::get_db_block] findInst $name }]
  } else {
    set insts [[ord::get_db_block] getInsts]
  }
  foreach inst $insts {
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
  return $locked
}

proc unlock_cells {names} {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc net_pin_lists {block} {
  set lists [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    dict set lists [$net getName] [net_pins $net]
  }
  return $lists
}

# Wires of nets whose pins changed go, so that the router draws them anew.
proc destroy_changed_wires {block pins_before} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} { continue }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc count_violations {file} {
  if {![file exists $file]} { return 0 }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# V1 corners
# The router keeps V1 cuts 18 nm apart, but the kit asks 30 nm between the
# corners of two cuts without an M2 end-cap. Such pairs are found in the
# written layout, each signal net is routed again with a V1 blockage round
# the other cut, and the blockages go once the router is done. Returns the
# number of nets routed again.
proc route_v1_corners {out} {
  set block [ord::get_db_block]
  set script [file normalize $::flow_dir/../scripts/v1_corners.py]
  set nets 0
  for {set round 0} {1} {incr round} {
    set stem $::reports/v1_round$round
    write_def $stem.def
    if {[catch {exec python3 $script --def $stem.def --lef $::platform/lef/$::tech_lef --out $stem.pairs} output]} {
      if {![file exists $stem.pairs] || [file size $stem.pairs] == 0} {
        error "change: V1 corner search failed: $output"
      }
    }
    puts $output
    file delete $stem.def
    set handle [open $stem.pairs]
    set pairs [split [string trim [read $handle]] \n]
    close $handle
    if {[llength $pairs] == 0} {
      return $nets
    }
    if {$round == 3} {
      write_db $out/eco_violations.odb
      error "change: [llength $pairs] V1 corner pairs left after $round rounds ($stem.pairs)"
    }
    set layer [[ord::get_db_tech] findLayer V1]
    set blockages {}
    set rerouted [dict create]
    foreach pair $pairs {
      lassign $pair net_name x y other_name other_x other_y
      set net [$block findNet $net_name]
      if {[$net isSpecial]} {
        lassign [list $other_name $other_x $other_y] net_name x y
        set net [$block findNet $net_name]
        lassign $pair other_name other_x other_y
      }
      if {[$net isSpecial]} {
        error "change: V1 corner pair of two supply nets at ($x, $y)"
      }
      set reach 21
      lappend blockages [odb::dbObstruction_create $block $layer \
        [expr {int($other_x) - $reach}] [expr {int($other_y) - $reach}] \
        [expr {int($other_x) + $reach}] [expr {int($other_y) + $reach}]]
      dict set rerouted $net_name $net
    }
    global_route -start_incremental
    dict for {name net} $rerouted {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::reports/drc_v1_[expr {$round + 1}].rpt -verbose 1
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    incr nets [dict size $rerouted]
    set violations [count_violations $::reports/drc_v1_[expr {$round + 1}].rpt]
    if {$violations > 0} {
      write_db $out/eco_violations.odb
      error "change: $violations violations after V1 round [expr {$round + 1}]"
    }
  }
}

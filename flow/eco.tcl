# ECO stage: design-rule and timing repair on the routed, filled layout,
# with only the changed cells placed and their nets routed again.

set ::env(DB) $::env(PNR_DIR)/final.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl
source $flow_dir/clock_report.tcl
set block [ord::get_db_block]
if {[info commands estimate_by_extraction_rules] ne ""} {
  estimate_by_extraction_rules
}
set reports $::env(PNR_DIR)/reports_eco
file delete -force $reports
file mkdir $reports
set started [clock seconds]

add_built_scenes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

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

# Both modes hold scan_en and test_mode by case analysis, and the timer then
# gives their nets no slew, so no repair sees them. Sign-off checks their
# transitions all the same, since both toggle in test. The limits are
# repaired and reported with the case analysis lifted, and timing with the
# constraints as written.
set held_ports {scan_en test_mode}
proc lift_held_ports {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $::held_ports]
  }
  set_mode func
}
proc restore_constraints {} {
  read_constraints $::env(SDC) -mode func
  read_constraints $::env(SDC_SHIFT) -mode shift
  set_mode func
}

# Worst slew slack and the count of pins over their limit at one scene.
proc slew_figures {scene} {
  with_output_to_variable text {report_check_types -scenes $scene -max_slew -violators -digits 1}
  set count [regexp -all -line {VIOLATED} $text]
  with_output_to_variable text {report_check_types -scenes $scene -max_slew -digits 1}
  set worst "none"
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
      set worst "$slew ps at $pin, limit $limit ps"
      break
    }
  }
  return "$count over the limit, worst $worst"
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
proc report_limits {file} {
  set handle [open $file w]
  foreach scene [list func_$::corner func_FF shift_$::corner shift_FF] {
    puts $handle "$scene: [slew_figures $scene]"
  }
  close $handle
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
}

extract_wires

# forwarded clocks
# The tree stage chose each forwarded clock's pair of cells on placement
# estimates, and the routed stretch at FF came out 2 to 4 ps over its
# figure. Here every pair is timed again on the extracted layout, at SS and
# at FF, each in a session of its own with that corner alone, since with
# both loaded the latency of a divided clock mixes them. These sessions run
# the open timer on the layout's DEF with the open extractor, the vias
# counted, as sign-off and the own clock-tree check time it: the router's
# extraction read the compact layout's s_axi_hclk stretch at -4.0 / +4.1 ps
# (SS / FF) where the open one reads -1.7 / +5.1. Of the pairs whose
# rise keeps forward_eco_reserve under the bound at SS and whose slews stay
# within forward_slew_aim, the one with the least stretch at either corner
# is kept.
set forward_names {phy_hclk u_clkrst/u_phy_hclk_buf/u_buf s_axi_hclk u_clkrst/u_axi_hclk_buf/u_buf}
set forward_kinds [list \
  {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL} \
  {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}]
set forward_inverters {}
foreach size {1 2 3 4 6 8} {
  foreach vt {L SL} { lappend forward_inverters INVx${size}_ASAP7_75t_$vt }
}
lappend forward_kinds $forward_inverters $forward_inverters
# The divider's output inverter, which both forwarded clocks and the hclk
# tree share, is timed with each of the level's forward_source_cells too,
# and one choice of it serves both clocks. With no such cells it stays as
# the tree stage left it ('-').
set forward_source [$block findInst $forward_source_name]
if {[llength $forward_source_cells] == 0} {
  set forward_sources -
  set source_now -
} elseif {$forward_source eq "NULL"} {
  error "eco: forward_source_cells given, but the layout has no $forward_source_name"
} else {
  set source_now [[$forward_source getMaster] getName]
  set forward_sources [list $source_now]
  foreach cell $forward_source_cells {
    if {$cell ni $forward_sources} { lappend forward_sources $cell }
  }
}
set pairs [open $reports/forward_pairs.txt w]
foreach source $forward_sources {
  foreach {port name} $forward_names {
    foreach {cells port_cells} $forward_kinds {
      foreach cell $cells {
        foreach port_cell $port_cells { puts $pairs [list $port $name $cell $port_cell $source] }
      }
    }
  }
}
close $pairs
write_def $reports/forward.def
if {![info exists ::env(OPEN_TIMER)]} {
  error "eco: OPEN_TIMER names no open timer for the forwarded clocks"
}
set forward_jobs {}
foreach forward_corner [list $corner FF] {
  lappend forward_jobs [open "|[list env DEF=$reports/forward.def CORNER=$forward_corner \
    SPEF=$reports/forward_$forward_corner.spef FORWARD_SOURCE=$forward_source_name \
    PAIRS=$reports/forward_pairs.txt OUT=$reports/forward_$forward_corner.txt $::env(OPEN_TIMER) -no_init -no_splash \
    -threads 2 -exit $flow_dir/forward_eval.tcl] >& $reports/forward_$forward_corner.log" w]
}
foreach job $forward_jobs {
  close $job
}
proc forward_table {file} {
  set table {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line source port cell port_cell rise stretch slew
    dict set table "$source $port $cell $port_cell" [list $rise $stretch $slew]
  }
  close $handle
  return $table
}
set slow_table [forward_table $reports/forward_$corner.txt]
set fast_table [forward_table $reports/forward_FF.txt]
set forward_bound [expr {$::env(LCLK_PERIOD_PS) / 2.0 - $forward_reserve - $forward_eco_reserve}]
proc score_below {score other} {
  foreach value $score reference $other {
    if {$value < $reference} { return 1 }
    if {$value > $reference} { return 0 }
  }
  return 0
}
set forward_report [open $reports/forward.rpt w]
# For each choice of the inverter, each clock's best pair by its score;
# then the inverter whose pairs miss the bounds by the least in sum, then
# keep the least stretch of the two clocks, then change the fewest cells.
set forward_now {}
foreach {port name} $forward_names {
  set inst [$block findInst $name]
  set port_buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  dict set forward_now $port [list $source_now $port [[$inst getMaster] getName] [[$port_buffer getMaster] getName]]
}
set best_source ""
foreach source $forward_sources {
  set choice {}
  set total [list 0.0 0.0 [expr {$source ne $source_now}]]
  foreach {port name} $forward_names {
    set now [lreplace [dict get $forward_now $port] 0 0 $source]
    set best ""
    dict for {key slow} $slow_table {
      if {[lindex $key 0] ne $source || [lindex $key 1] ne $port || ![dict exists $fast_table $key]} { continue }
      lassign $slow rise stretch slew
      lassign [dict get $fast_table $key] fast_rise fast_stretch fast_slew
      set score [list [expr {max(0.0, $rise - $forward_bound) + max(0.0, max($slew, $fast_slew) - $forward_slew_aim)}] \
        [expr {max(abs($stretch), abs($fast_stretch))}] [expr {$key ne $now}]]
      if {$best eq "" || [score_below $score $best_score]} {
        set best $key
        set best_score $score
      }
    }
    if {$best eq ""} {
      error "eco: no timing of the forwarded clock $port with $source at both corners ($reports/forward_*.log)"
    }
    dict set choice $port $best
    lassign $total penalty worst changes
    set total [list [expr {$penalty + [lindex $best_score 0]}] [expr {max($worst, [lindex $best_score 1])}] \
      [expr {$changes + [lindex $best_score 2]}]]
  }
  if {$best_source eq "" || [score_below $total $best_total]} {
    set best_source $source
    set best_total $total
    set best_choice $choice
  }
}
set forward_swaps {}
if {$best_source ne "-"} {
  set line [format "divider output inverter %s: %s, of %s; the tree stage's %s" \
    $forward_source_name $best_source [join $forward_sources {, }] $source_now]
  puts $line
  puts $forward_report $line
}
foreach {port name} $forward_names {
  set inst [$block findInst $name]
  set port_buffer [[[[$block findBTerm $port] getNet] getFirstOutput] getInst]
  set now [dict get $forward_now $port]
  set best [dict get $best_choice $port]
  lassign $best source port cell port_cell
  lappend forward_swaps $inst $cell $port_buffer $port_cell
  lassign [dict get $slow_table $best] rise stretch slew
  lassign [dict get $fast_table $best] fast_rise fast_stretch fast_slew
  if {![dict exists $slow_table $now] || ![dict exists $fast_table $now]} {
    error "eco: the tree stage's pair of $port, [lrange $now 2 end], is not among those timed"
  }
  lassign [dict get $slow_table $now] now_rise now_stretch
  lassign [dict get $fast_table $now] now_fast_rise now_fast_stretch
  set line [format "forwarded clock %s: %s and %s, rise %.1f ps at %s (bound less reserve %.1f), high phase %+.1f ps off at %s and %+.1f at FF; the tree stage's %s and %s gave %.1f ps, %+.1f and %+.1f" \
    $port $cell $port_cell $rise $corner $forward_bound $stretch $corner $fast_stretch \
    [lindex $now 2] [lindex $now 3] $now_rise $now_stretch $now_fast_stretch]
  puts $line
  puts $forward_report $line
}
close $forward_report

set setup_before [tcl::mathfunc::min {*}[worst_slack max]]
set hold_before [tcl::mathfunc::min {*}[worst_slack min]]
lift_held_ports
foreach scene [list func_$corner func_FF] {
  set slew_before($scene) [slew_figures $scene]
}
report_limits $reports/limits_before.rpt

# fill off, cells and connections before the repair
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
remove_fillers
set cells_before [llength [$block getInsts]]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set pins_before([$net getName]) [net_pins $net]
}

# The forwarded clocks' cells change here, so that they count as changed.
foreach {inst cell port_buffer port_cell} $forward_swaps {
  $inst swapMaster [[ord::get_db] findMaster $cell]
  $port_buffer swapMaster [[ord::get_db] findMaster $port_cell]
}
if {$best_source ne "-" && $best_source ne $source_now} {
  $forward_source swapMaster [[ord::get_db] findMaster $best_source]
}

# repair
global_route -start_incremental
repair_design
restore_constraints
set setup_repaired [tcl::mathfunc::min {*}[worst_slack max]]
set hold_repaired [tcl::mathfunc::min {*}[worst_slack min]]
if {$setup_repaired < 0} {
  repair_timing -setup
}
if {$hold_repaired < 0} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  repair_design
}

# Clock nets
# The repairs above leave clock nets as the tree stage built them, and the
# tree stage aimed at the clock-path limit on estimated wires. A clock net
# with a load pin over clock_slew_aim here, on extracted wires in any scene
# of the stage with the held ports lifted, gets a stronger driver: the first
# cell after its own in clock_slew_drivers that brings every load pin of the
# net within the aim on the present wires, or else the last. A driver that
# is no cell of that list stays, and is reported. The step comes after the
# forwarded clocks' choice, which it can move where a forwarded clock hangs
# on the net. With the step before the choice (run layout-42-d) that net
# came out at 87.3 ps after routing.
proc clock_slew_pins {} {
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} { continue }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $::clock_slew_aim} {
      dict set over [get_full_name $pin] $slew
    }
  }
  return $over
}
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
  }
  return $worst
}
lift_held_ports
set clock_resized {}
for {set round 0} {$round < 4} {incr round} {
  set drivers {}
  dict for {name slew} [clock_slew_pins] {
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "eco: clock pin $name [format %.1f $slew] ps, over the aim, has no single driver"
      continue
    }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] $net
  }
  if {[dict size $drivers] == 0} { break }
  set progress 0
  dict for {name net} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set place [lsearch -exact $clock_slew_drivers $master]
    if {$place < 0} {
      puts "eco: clock net [get_full_name $net] over the aim, [format %.1f [net_worst_slew $net]] ps; its driver $name ($master) is no cell of clock_slew_drivers"
      continue
    }
    if {$place == [llength $clock_slew_drivers] - 1} {
      puts "eco: clock net [get_full_name $net] over the aim, [format %.1f [net_worst_slew $net]] ps, with its driver $name at the last cell $master"
      continue
    }
    set before_slew [net_worst_slew $net]
    foreach cell [lrange $clock_slew_drivers [expr {$place + 1}] end] {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      if {[net_worst_slew $net] <= $clock_slew_aim} { break }
    }
    puts [format "eco: clock net %s: driver %s %s -> %s, worst load %.1f -> %.1f ps" \
      [get_full_name $net] $name $master $cell $before_slew [net_worst_slew $net]]
    dict set clock_resized $name $cell
    set progress 1
  }
  if {!$progress} { break }
}
restore_constraints
puts "eco: [dict size $clock_resized] clock drivers resized"

# Removal at asynchronous pins. The hold repair above mends hold checks alone,
# so an asynchronous pin that keeps less than the hold margin of removal slack
# in a scene of this stage gets a buffer of its own in front of it, set at its
# cell; the legalizer and the router below take it as a new cell, and the
# stage's timing reports show the result.
set removal_cell BUFx2_ASAP7_75t_R
set removal_pins {}
foreach scene [list func_$corner func_FF shift_$corner shift_FF] {
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay min -path_group asynchronous \
      -slack_max [expr {$hold_margin - 0.01}] -group_path_count 100 -format end -digits 1
  }
  foreach {- pin slack} [regexp -all -inline -line {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text] {
    dict set removal_pins $pin $slack
    puts "eco: removal at $pin in $scene, slack $slack ps"
  }
}
set removal_count 0
dict for {pin slack} $removal_pins {
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no cell for the removal pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $removal_cell] removal_buf_$removal_count]
  set driven [odb::dbNet_create $block removal_net_$removal_count]
  $iterm disconnect
  $iterm connect $driven
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr removal_count
}
puts "eco: $removal_count removal buffers"

# Keep-outs: a level may name areas (um, x0 y0 x1 y1) that its cells must
# leave here, each read off a sign-off report of an earlier run. A placed
# cell that overlaps one moves like a changed cell, and a placement blockage
# holds the area while the legalizer runs and is taken away after it.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout_blockages {}
set keepout_cells {}
foreach area $eco_keepouts {
  lassign [lmap value $area {expr {round($value * $dbu)}}] x0 y0 x1 y1
  lappend keepout_blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} { continue }
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend keepout_cells [$inst getName]
    }
  }
}
puts "eco: [llength $keepout_cells] cells leave [llength $eco_keepouts] keep-outs"

# Only new and changed cells may move: every other placed cell is locked
# while the legalizer runs, and free again after it. A changed cell that the
# tree stage fixed in place (FIRM, such as the divider's output inverter)
# moves too, or a larger one would overlap its neighbour, and is fixed again
# after.
set changed {}
set locked {}
set refirm {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]
      || $name in $keepout_cells} {
    lappend changed $inst
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend refirm $inst
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_region_groups
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $refirm {
  $inst setPlacementStatus FIRM
}
foreach blockage $keepout_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach name $keepout_cells {
  set box [[$block findInst $name] getBBox]
  foreach area $eco_keepouts {
    lassign [lmap value $area {expr {round($value * $dbu)}}] x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      error "eco: $name is still in the keep-out $area"
    }
  }
}

# wires of the changed nets
# A net is routed again where its pins changed, or where one of its cells
# was added, resized or moved.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco: $cells_added cells added, [llength $changed] new or resized, [dict size $touched] nets to route"

# detailed route
set routed [clock seconds]
detailed_route -output_drc $reports/drc.rpt -verbose 1
set detailed_seconds [expr {[clock seconds] - $routed}]
set violations 0
if {[file exists $reports/drc.rpt]} {
  set handle [open $reports/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
if {$violations > 0} {
  write_db $::env(PNR_DIR)/eco_violations.odb
  error "eco: $violations violations left by the detailed route ($reports/drc.rpt)"
}

# V1 corners
# The router keeps V1 cuts 18 nm apart, but the kit asks 30 nm between the
# corners of two cuts without an M2 end-cap, and a signal cut beside a rail
# stack can come closer. Such pairs are found in the written layout, each
# signal net is routed again with a V1 blockage round the other cut, and the
# blockages go once the router is done.
set v1_script [file normalize $flow_dir/../scripts/v1_corners.py]
set v1_rounds 0
set v1_nets 0
while 1 {
  set stem $reports/v1_round$v1_rounds
  write_def $stem.def
  if {[catch {exec python3 $v1_script --def $stem.def --lef $platform/lef/$tech_lef --out $stem.pairs} output]} {
    if {![file exists $stem.pairs] || [file size $stem.pairs] == 0} {
      error "eco: V1 corner search failed: $output"
    }
  }
  puts $output
  file delete $stem.def
  set handle [open $stem.pairs]
  set pairs [split [string trim [read $handle]] \n]
  close $handle
  if {[llength $pairs] == 0} {
    break
  }
  if {$v1_rounds == 3} {
    write_db $::env(PNR_DIR)/eco_violations.odb
    error "eco: [llength $pairs] V1 corner pairs left after $v1_rounds rounds ($stem.pairs)"
  }
  incr v1_rounds
  set v1_layer [[ord::get_db_tech] findLayer V1]
  set blockages {}
  set rerouted {}
  foreach pair $pairs {
    lassign $pair net_name x y other_name other_x other_y
    set net [$block findNet $net_name]
    if {[$net isSpecial]} {
      lassign [list $other_name $other_x $other_y $net_name $x $y] net_name x y other_name other_x other_y
      set net [$block findNet $net_name]
    }
    if {[$net isSpecial]} {
      error "eco: V1 corner pair of two supply nets at ($x, $y)"
    }
    set reach 21
    lappend blockages [odb::dbObstruction_create $block $v1_layer \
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
  detailed_route -output_drc $reports/drc_v1_$v1_rounds.rpt -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  incr v1_nets [dict size $rerouted]
  set handle [open $reports/drc_v1_$v1_rounds.rpt]
  set round_violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  if {$round_violations > 0} {
    write_db $::env(PNR_DIR)/eco_violations.odb
    error "eco: $round_violations violations after V1 round $v1_rounds ($reports/drc_v1_$v1_rounds.rpt)"
  }
}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $block

# rules over the whole layout, fill included
drt::check_drc -output_file $reports/drc_final.rpt
set handle [open $reports/drc_final.rpt]
set faults [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$faults > 0} {
  write_db $::env(PNR_DIR)/eco_violations.odb
  error "eco: $faults violations in the filled layout ($reports/drc_final.rpt)"
}

write_db $::env(PNR_DIR)/eco.odb
write_def $::env(PNR_DIR)/eco.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(PNR_DIR)/eco.v

# timing on extracted wires
extract_wires
foreach mode {func shift} {
  foreach scene [list ${mode}_$corner ${mode}_FF] {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded \
      -digits 1 > $reports/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded \
      -digits 1 > $reports/hold_$scene.rpt
  }
}
set timing {}
foreach scene [list func_$corner func_FF shift_$corner shift_FF] {
  lappend timing "$scene: setup WNS [scene_slack $scene max] ps, hold WNS [scene_slack $scene min] ps"
}
lift_held_ports
foreach scene [list func_$corner func_FF] {
  set slew_after($scene) [slew_figures $scene]
}
report_limits $reports/limits.rpt

set handle [open $reports/summary.rpt w]
foreach scene [list func_$corner func_FF] {
  puts $handle "max slew at $scene before: $slew_before($scene)"
  puts $handle "max slew at $scene after: $slew_after($scene)"
}
puts $handle "before the ECO: setup WNS $setup_before ps, hold WNS $hold_before ps"
puts $handle "after repair, before routing: setup WNS $setup_repaired ps, hold WNS $hold_repaired ps"
puts $handle [join $timing \n]
puts $handle "clock drivers resized for slew: [dict size $clock_resized] [dict keys $clock_resized]"
puts $handle "cells: $cells_added added, [llength $changed] new or resized, [dict size $touched] nets routed again"
puts $handle "detailed route: $violations violations, $detailed_seconds s; filled layout: $faults violations"
puts $handle "V1 corners: $v1_nets nets routed again in $v1_rounds rounds"
puts $handle "run time [expr {[clock seconds] - $started}] s"
close $handle

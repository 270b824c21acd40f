# Release 1.3: CTRL bit 2 (FULL_UPDATE) wired from the spare cells of release
# 1.2's routed layout. No cell is added, removed, moved or resized; only
# connections and the wires of the nets whose pins change.

set ::env(DB) $::env(ECO_START)
source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
source $flow_dir/corners.tcl
set block [ord::get_db_block]
set out $::env(ECO_DIR)
set reports $out/reports
file delete -force $reports
file mkdir $reports
set started [clock seconds]

add_built_scenes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set eco_layers M2-M5

# cells and connections before the change
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set pins_before([$net getName]) [net_pins $net]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal13: no cell $name"
  }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal13: no net $name"
  }
  return $net
}
proc net_of {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal13: $inst_name/$pin is not connected"
  }
  return $net
}
# Moves one pin to a net, checking where it was first.
proc wire_pin {inst_name pin net {was ""}} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal13: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$was ne "" && ($old eq "NULL" || [$old getName] ne $was)} {
    error "metal13: $inst_name/$pin is on [expr {$old eq "NULL" ? "no net" : [$old getName]}], not $was"
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "metal13: net $name exists"
  }
  return [odb::dbNet_create $::block $name]
}

# Spares used: each must still be a spare, its inputs on its island's ties
# and its output open.
set used {
  spare_c4_r4_nand2_0 spare_c4_r4_nand2_1 spare_c4_r4_nor2_0
  spare_c5_r3_nand2_0 spare_c5_r3_nand2_1 spare_c5_r3_inv_0 spare_c5_r3_inv_1 spare_c5_r3_inv_2
  spare_c5_r3_aoi22_0 spare_c5_r3_nor2_0 spare_c5_r3_sdfh_0
  spare_c5_r4_nand2_0 spare_c5_r4_nor2_0 spare_c5_r4_aoi22_0 spare_c5_r4_inv_0
}
foreach name $used {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      error "metal13: spare $name drives [$net getName]"
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK}
        && ($net eq "NULL" || ![string match spare_* [$net getName]])} {
      error "metal13: spare $name input [[$iterm getMTerm] getName] is not on a tie net"
    }
  }
}

# The spares and their ties are dont_touch against the repairs of release
# 1.2. The used ones are opened for the change and closed again after it.
set opened {}
foreach name $used {
  set inst [find_inst $name]
  lappend opened $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $opened} {
      lappend opened $net
    }
  }
}
foreach object $opened {
  $object setDoNotTouch 0
}

# nets of release 1.2 that the change reads
set addr_high     [find_net u_regs/_0298_]
set addr_low      [find_net u_regs/_0297_]
set strobe_addr   [find_net u_regs/_1327_]
set bvalid        [find_net u_regs/_0289_]
set phase         [find_net net714]
set wdata2_n      [find_net u_regs/_0009_]
set lclk_reset_n  [find_net net725]
set link_up_n     [find_net u_regs/_0284_]
set read_addr_a   [find_net u_regs/_1148_]
set read_addr_b   [find_net u_regs/_1156_]
set read_term     [find_net u_regs/_1181_]

# write of bit 2: held address CTRL, strobe bit 0 and BVALID, at the lclk
# edge that is a falling hclk edge
set ctrl_addr_n  [new_net eco13_ctrl_addr_n]
set ctrl_held_n  [new_net eco13_ctrl_held_n]
set ctrl_held    [new_net eco13_ctrl_held]
set full_load_n  [new_net eco13_full_load_n]
set full_load    [new_net eco13_full_load]
wire_pin spare_c4_r4_nand2_0 A $addr_high
wire_pin spare_c4_r4_nand2_0 B $addr_low
wire_pin spare_c4_r4_nand2_0 Y $ctrl_addr_n
wire_pin spare_c4_r4_nand2_1 A $strobe_addr
wire_pin spare_c4_r4_nand2_1 B $bvalid
wire_pin spare_c4_r4_nand2_1 Y $ctrl_held_n
wire_pin spare_c4_r4_nor2_0 A $ctrl_addr_n
wire_pin spare_c4_r4_nor2_0 B $ctrl_held_n
wire_pin spare_c4_r4_nor2_0 Y $ctrl_held
wire_pin spare_c5_r3_nand2_0 A $ctrl_held
wire_pin spare_c5_r3_nand2_0 B $phase
wire_pin spare_c5_r3_nand2_0 Y $full_load_n
wire_pin spare_c5_r3_inv_0 A $full_load_n
wire_pin spare_c5_r3_inv_0 Y $full_load

# the register: next = reset_n & (load ? wdata[2] : full)
set full_n       [new_net eco13_full_n]
set full_held    [new_net eco13_full_held]
set full_next_n  [new_net eco13_full_next_n]
set full_next    [new_net eco13_full_next]
set full         [new_net eco13_full]
wire_pin spare_c5_r3_aoi22_0 A1 $full_load
wire_pin spare_c5_r3_aoi22_0 A2 $wdata2_n
wire_pin spare_c5_r3_aoi22_0 B1 $full_load_n
wire_pin spare_c5_r3_aoi22_0 B2 $full_n
wire_pin spare_c5_r3_aoi22_0 Y $full_held
wire_pin spare_c5_r3_nand2_1 A $lclk_reset_n
wire_pin spare_c5_r3_nand2_1 B $full_held
wire_pin spare_c5_r3_nand2_1 Y $full_next_n
wire_pin spare_c5_r3_inv_1 A $full_next_n
wire_pin spare_c5_r3_inv_1 Y $full_next
wire_pin spare_c5_r3_sdfh_0 D $full_next
wire_pin spare_c5_r3_sdfh_0 QN $full_n
wire_pin spare_c5_r3_inv_2 A $full_n
wire_pin spare_c5_r3_inv_2 Y $full

# link_up to the tracker, low while the bit is set
set link_up [new_net eco13_link_up]
wire_pin spare_c5_r3_nor2_0 A $link_up_n
wire_pin spare_c5_r3_nor2_0 B $full
wire_pin spare_c5_r3_nor2_0 Y $link_up
wire_pin u_tracker/_4103_ B $link_up _1180_

# read data bit 2: on a CTRL read the bit joins the first term of the read
# data's OR, whose path has the most slack; the read's AR handshake is
# already an input of the gate after it
set read_ctrl_n  [new_net eco13_read_ctrl_n]
set read_full    [new_net eco13_read_full]
set read_term_n  [new_net eco13_read_term_n]
set read_term2   [new_net eco13_read_term]
wire_pin spare_c5_r4_nand2_0 A $read_addr_a
wire_pin spare_c5_r4_nand2_0 B $read_addr_b
wire_pin spare_c5_r4_nand2_0 Y $read_ctrl_n
wire_pin spare_c5_r4_nor2_0 A $read_ctrl_n
wire_pin spare_c5_r4_nor2_0 B $full_n
wire_pin spare_c5_r4_nor2_0 Y $read_full
wire_pin spare_c5_r4_aoi22_0 A1 $read_full
wire_pin spare_c5_r4_aoi22_0 A2 $read_full
wire_pin spare_c5_r4_aoi22_0 B1 $read_term
wire_pin spare_c5_r4_aoi22_0 B2 $read_term
wire_pin spare_c5_r4_aoi22_0 Y $read_term_n
wire_pin spare_c5_r4_inv_0 A $read_term_n
wire_pin spare_c5_r4_inv_0 Y $read_term2
wire_pin u_regs/_2291_ A $read_term2 u_regs/_1181_

# scan: the flop joins lclk chain 8 after its neighbour u_tracker/fwd_at_s3,
# ahead of the flop that followed it
set chain_before u_tracker/fwd_at_s3\$_SDFF_PP0_
set chain_net    [net_of $chain_before QN]
set chain_after  {}
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend chain_after [[$iterm getInst] getName]
  }
}
if {[llength $chain_after] != 1} {
  error "metal13: $chain_before feeds [llength $chain_after] scan inputs"
}
wire_pin spare_c5_r3_sdfh_0 SI $chain_net
wire_pin spare_c5_r3_sdfh_0 SE [net_of $chain_before SE]
wire_pin [lindex $chain_after 0] SI $full_n [$chain_net getName]
puts "metal13: spare_c5_r3_sdfh_0 between $chain_before and [lindex $chain_after 0]"

foreach object $opened {
  $object setDoNotTouch 1
}

# Every net whose pins changed is routed again, the islands' tie nets
# included. Nothing else is touched on purpose: no cell may change.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set handle [open $reports/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
foreach net [dict values $touched] {
  if {[$net getSigType] eq "CLOCK"} {
    error "metal13: clock net [$net getName] would be routed again"
  }
}

# The changed nets' guides stay on M2 to M5, so that M1, M6, M7 and their
# vias keep the masks of release 1.2. The detailed router is left free,
# since a layer range there takes every net's wires outside it for faults.
set_routing_layers -signal $eco_layers
global_route -start_incremental
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
puts "metal13: [dict size $touched] nets to route"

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
  write_db $out/eco13_violations.odb
  error "metal13: $violations violations left by the detailed route ($reports/drc.rpt)"
}

# V1 corners
# As in release 1.2's ECO stage: the router keeps V1 cuts 18 nm apart, but
# the kit asks 30 nm between the corners of two cuts without an M2 end-cap.
# Pairs found in the written layout are routed again round a blockage.
set v1_script [file normalize $flow_dir/../scripts/v1_corners.py]
set v1_rounds 0
set v1_nets {}
while 1 {
  set stem $reports/v1_round$v1_rounds
  write_def $stem.def
  if {[catch {exec python3 $v1_script --def $stem.def --lef $platform/lef/$tech_lef --out $stem.pairs} output]} {
    if {![file exists $stem.pairs] || [file size $stem.pairs] == 0} {
      error "metal13: V1 corner search failed: $output"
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
    write_db $out/eco13_violations.odb
    error "metal13: [llength $pairs] V1 corner pairs left after $v1_rounds rounds ($stem.pairs)"
  }
  incr v1_rounds
  set v1_layer [[ord::get_db_tech] findLayer V1]
  set blockages {}
  set rerouted {}
  foreach pair $pairs {
    lassign $pair net_name x y other_name other_x other_y
    set net [$block findNet $net_name]
    if {[$net isSpecial] || ![dict exists $touched $net_name]} {
      lassign [list $other_name $other_x $other_y $net_name $x $y] net_name x y other_name other_x other_y
      set net [$block findNet $net_name]
    }
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      error "metal13: V1 corner pair at ($x, $y) needs [$net getName] routed again"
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
    lappend v1_nets $name
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/drc_v1_$v1_rounds.rpt -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  set handle [open $reports/drc_v1_$v1_rounds.rpt]
  set round_violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  if {$round_violations > 0} {
    write_db $out/eco13_violations.odb
    error "metal13: $round_violations violations after V1 round $v1_rounds ($reports/drc_v1_$v1_rounds.rpt)"
  }
}

# rules over the whole layout
drt::check_drc -output_file $reports/drc_final.rpt
set handle [open $reports/drc_final.rpt]
set faults [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$faults > 0} {
  write_db $out/eco13_violations.odb
  error "metal13: $faults violations in the changed layout ($reports/drc_final.rpt)"
}

# no cell changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![info exists before($name)] || $before($name) ne $now} {
    puts "metal13: cell $name changed"
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [array size before]} {
  error "metal13: $changed cells changed, [llength [$block getInsts]] cells against [array size before]"
}

set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db $out/eco13.odb
write_def $out/eco13.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $out/eco13.v

# chains with the new flop, for the scan shift
set handle [open $::env(PNR_DIR)/chains.txt]
set chains [split [string trimright [read $handle] \n] \n]
close $handle
set escaped [string map {[ \\[ ] \\]} $chain_before]
set index [lsearch -exact $chains "  $escaped"]
if {$index < 0} {
  error "metal13: $chain_before is not in $::env(PNR_DIR)/chains.txt"
}
set chains [linsert $chains [expr {$index + 1}] "  spare_c5_r3_sdfh_0"]
for {set header $index} {![string match "chain *" [lindex $chains $header]]} {incr header -1} {}
lassign [lindex $chains $header] word number domain length
lset chains $header "chain $number $domain [expr {$length + 1}]"
set handle [open $out/chains.txt w]
puts $handle [join $chains \n]
close $handle

set handle [open $reports/summary.rpt w]
puts $handle "spares used: [llength $used]"
puts $handle "nets with changed pins, routed again: [dict size $touched]"
puts $handle "detailed route: $violations violations, $detailed_seconds s; whole layout: $faults violations"
puts $handle "V1 corners: [llength $v1_nets] nets routed again in $v1_rounds rounds [lsort -unique $v1_nets]"
puts $handle "cells changed: $changed"
puts $handle "run time [expr {[clock seconds] - $started}] s"
close $handle

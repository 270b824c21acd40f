# Netlist of a functional change, in the form of the routed release: the new
# synthesis with the same scan flops, flop sizes and chains, so that the
# router's netlist update finds only the change.

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/scan.tcl
set block [ord::get_db_block]

# scan flops as at the floorplan
scan_swap

# flops of the released layout: master and chain
proc read_chains {file} {
  set chains {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock count]} {
      lappend chains [list $index $clock {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      lset chains end 2 [concat [lindex $chains end 2] [list $name]]
    }
  }
  close $handle
  return $chains
}
set chains [read_chains $::env(RELEASED_CHAINS)]

# The released netlist names each flop's master; sizes and thresholds that
# the repairs chose are taken over, so that the update leaves those flops.
set released_master [dict create]
set handle [open $::env(RELEASED_NETLIST)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(SDFH\S+|DFF\S+|INVx\S+)\s+\\?(\S+)\s+\(} $line -> master name]} {
    dict set released_master $name $master
  }
}
close $handle
set resized 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $released_master $name]} { continue }
  set master [[ord::get_db] findMaster [dict get $released_master $name]]
  if {$master eq "NULL" || $master eq [$inst getMaster]} { continue }
  if {[$inst swapMaster $master]} { incr resized }
}
puts "change: $resized flops and Q inverters take the released master"

# chains in the released order, new flops after the first flop of their
# unit in a chain of their domain
set chained [dict create]
foreach chain $chains {
  foreach name [lindex $chain 2] { dict set chained $name 1 }
}
set new_flops {}
foreach clock $scan_domains {
  foreach name [domain_flops $clock] {
    if {![dict exists $chained $name]} {
      lappend new_flops [list $name $clock]
    }
  }
}
foreach entry [lsort -index 0 $new_flops] {
  lassign $entry name clock
  set unit [lindex [split $name /] 0]
  set placed 0
  for {set index 0} {$index < [llength $chains] && !$placed} {incr index} {
    lassign [lindex $chains $index] number chain_clock members
    if {$chain_clock ne $clock} { continue }
    set position [lsearch -glob $members "$unit/*"]
    if {$position < 0} { continue }
    set members [linsert $members [expr {$position + 1}] $name]
    lset chains $index [list $number $chain_clock $members]
    set placed 1
  }
  if {!$placed} {
    error "change: no $clock chain holds a flop of $unit for $name"
  }
  puts "change: new flop $name on a $clock chain"
}

# stitching
set missing {}
set handle [open $::env(CHAINS) w]
puts $handle "# chain domain flops, then the flops from scan_in to scan_out"
foreach chain $chains {
  lassign $chain index clock members
  set net [port_net $block "scan_in\[$index\]"]
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $net
    set net [output_net $block $inst QN]
  }
  drive_scan_out $block $index $net
  puts $handle "chain $index $clock [llength $members]"
  foreach name $members {
    puts $handle "  $name"
  }
}
close $handle
if {[llength $missing] > 0} {
  error "change: [llength $missing] chained flops of the release are gone, such as [lrange $missing 0 4]"
}
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose] > 0} {
  error "change: [llength $loose] scan flops on no chain, such as [lrange $loose 0 4]"
}

write_verilog $::env(OUT)

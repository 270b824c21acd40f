# Share of SLVT standard cells in a layout's DEF or a netlist
# tclsh scripts/slvt_share.tcl FILE

set limit 25.0
lassign $argv path
if {$path eq "" || ![file exists $path]} {
  puts stderr "slvt share: no input '$path'"
  exit 1
}

# masters of every instance
set masters {}
set handle [open $path]
if {[string match *.def $path]} {
  set declared -1
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      set inside 0
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
      lappend masters $master
    }
  }
  if {$declared != [llength $masters]} {
    puts stderr "slvt share: $path declares $declared components, [llength $masters] read"
    exit 1
  }
} else {
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $line -> master]} {
      lappend masters $master
    }
  }
}
close $handle

# Tap, fill and decap cells carry no logic and are left out.
array set count {R 0 L 0 SL 0}
foreach master $masters {
  if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} { continue }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} { continue }
  incr count($vt)
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
  puts stderr "slvt share: no standard cells in $path"
  exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
puts [format "slvt share: %d cells in %s, RVT %d, LVT %d, SLVT %d" $total $path $count(R) $count(L) $count(SL)]
if {$share > $limit} {
  puts [format "MISS SLVT %.1f%% of cells, limit %.0f%%" $share $limit]
  exit 1
}
puts [format "pass SLVT %.1f%% of cells, limit %.0f%%" $share $limit]

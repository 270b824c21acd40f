# Cell counts of a hierarchical netlist by instance of the top, and the share of each threshold voltage.
# tclsh scripts/unit_cells.tcl NETLIST.v [TOP], with TOP the BLOCK environment variable unless given

lassign $argv netlist top
if {$top eq "" && [info exists ::env(BLOCK)]} { set top $::env(BLOCK) }
if {$netlist eq "" || $top eq ""} {
    puts stderr "usage: tclsh scripts/unit_cells.tcl NETLIST.v \[TOP\], or with BLOCK set"
    exit 2
}

set file [open $netlist]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text

# instances of each module: {type name}
set current ""
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^module\s+(\\\S+|[\w$]+)} $statement -> name]} {
        set current $name
        set members($current) {}
        set statement [string trim [string range $statement [string first ")" $statement]+1 end]]
    }
    if {$current eq "" || $statement eq ""} continue
    if {[regexp {^endmodule} $statement]} {
        set current ""
        set statement [string trim [string range $statement 9 end]]
        if {[regexp {^module\s+(\\\S+|[\w$]+)} $statement -> name]} {
            set current $name
            set members($current) {}
        }
        continue
    }
    if {[regexp {^(input|output|inout|wire|reg|assign|supply0|supply1)\M} $statement]} continue
    if {[regexp {^(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]\.]+)\s*\(} $statement -> type name]} {
        lappend members($current) [list $type $name]
    }
}
if {![info exists members($top)]} {
    puts stderr "unit_cells: no module $top in $netlist"
    exit 1
}

# leaf cells below a module, by type
proc leaves {module} {
    global members leaf_memo
    if {[info exists leaf_memo($module)]} { return $leaf_memo($module) }
    set found {}
    foreach member $members($module) {
        set type [lindex $member 0]
        if {[info exists members($type)]} {
            dict for {cell count} [leaves $type] { dict incr found $cell $count }
        } else {
            dict incr found $type
        }
    }
    set leaf_memo($module) $found
    return $found
}

proc total {cells} {
    set sum 0
    dict for {cell count} $cells { incr sum $count }
    return $sum
}

# by unit
set rows {}
set loose {}
foreach member $members($top) {
    lassign $member type name
    if {[info exists members($type)]} {
        lappend rows [list $name [total [leaves $type]]]
    } else {
        dict incr loose $type
    }
}
if {[dict size $loose]} { lappend rows [list "(top level)" [total $loose]] }
puts [format "%-24s %8s" instance cells]
foreach row [lsort -index 0 $rows] { puts [format "%-24s %8d" {*}$row] }

# whole design
set all [leaves $top]
set macros 0
set flops 0
set buffers 0
array set vt {L 0 R 0 SL 0}
dict for {cell count} $all {
    if {[string match fake* $cell]} { incr macros $count; continue }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]} { incr flops $count }
    if {[regexp {^(BUF|TIEHI|TIELO)} $cell]} { incr buffers $count }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavour]} { incr vt($flavour) $count }
}
set cells [expr {[total $all] - $macros}]
puts [format "%-24s %8d" "standard cells" $cells]
puts [format "%-24s %8d" "  of them buffers, ties" $buffers]
puts [format "%-24s %8d" "  of them registers, gates" $flops]
puts [format "%-24s %8d" "macros" $macros]
foreach flavour {L R SL} label {LVT RVT SLVT} {
    puts [format "%-24s %7.1f%%" $label [expr {$cells ? 100.0 * $vt($flavour) / $cells : 0}]]
}

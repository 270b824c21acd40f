# Power of a routed layout at TT from the activity of a simulation (SAIF)

source [file join [file dirname [file normalize [info script]]] layout_views.tcl]

set out $::env(OUT)
file mkdir $out

# layout, constraints and extraction
read_views TT
read_layout $::env(DEF)
read_sdc $::env(SDC)

# The loader writes its copy of the extraction beside the file it is given,
# so it is given a copy in the output folder.
file copy -force $::env(SPEF) $out/layout.spef
puts "parasitics: [load_parasitics $out/layout.spef]"

# activity
read_saif -scope $::env(SCOPE) $::env(SAIF)

# Every entry of the SAIF must land on a pin, or the names did not match and
# the timer has filled in its own guesses.
set entries 0
set in [open $::env(SAIF)]
while {[gets $in line] >= 0} {
  if {[string match "(*(T0 *" $line]} { incr entries }
}
close $in
with_output_to_variable annotation {report_activity_annotation}
set stream [open $out/annotation.rpt w]
puts $stream $annotation
close $stream
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
  error "activity: no SAIF pins annotated"
}
puts "activity: $annotated of $entries SAIF entries annotated"
if {$annotated != $entries} {
  error "activity: [expr {$entries - $annotated}] SAIF entries found no pin"
}

# power, with the fixed power that the limits add to each SRAM
with_output_to_variable text {report_power}
set stream [open $out/power.rpt w]
puts $stream $text
close $stream
puts $text

set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
set fixed 0.0
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(MACRO_MW) $master]} {
    set fixed [expr {$fixed + [dict get $::env(MACRO_MW) $master]}]
  }
}
set stream [open $out/figures.txt w]
puts $stream "# written by scripts/power_run.tcl from $::env(DEF) and $::env(SAIF)"
foreach group $groups {index} {0 1 2 3 4 5} {
  lassign [lrange $values [expr {$index * 4}] [expr {$index * 4 + 3}]] internal switching leakage total
  puts $stream [format "%-14s internal %8.3f switching %8.3f leakage %8.3f total %8.3f mW" $group \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
set total [expr {[lindex $values 3] * 1e3}]
puts $stream [format "fixed SRAM     %8.3f mW" $fixed]
puts $stream [format "power_mw       %8.3f" [expr {$total + $fixed}]]
close $stream
puts [format "power %.3f mW: %.3f mW from the timer and %.3f mW fixed SRAM power" [expr {$total + $fixed}] $total $fixed]

# against the sign-off figure of the same layout, where there is one
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  package require json
  set in [open $::env(REPORT)]
  set figures [dict get [json::json2dict [read $in]] figures]
  close $in
  set signoff [dict get $figures power_mw]
  set stream [open $out/figures.txt a]
  puts $stream [format "sign-off       %8.3f mW (report %s), difference %+.3f mW (%+.1f%%)" $signoff \
    $::env(REPORT) [expr {$total + $fixed - $signoff}] [expr {100.0 * ($total + $fixed - $signoff) / $signoff}]]
  close $stream
}

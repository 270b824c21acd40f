# Worst input slew at any SRAM pin, at one corner, from a layout and its extraction
# Environment: PLATFORM_DIR, DEF, SDC, SPEF (and LCLK_PERIOD_PS for the constraints)

source [file join [file dirname [file normalize [info script]]] layout_views.tcl]
read_views [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_layout $::env(DEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
load_parasitics $::env(SPEF)
set worst 0; set wpin ""; set n 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set s [get_property $pin slew_max]
    if {[string is double -strict $s] && $s > $worst} { set worst $s; set wpin [get_full_name $pin] }
    incr n
  }
}
puts [format "SRAM inputs: %d pins, worst slew %.1f ps at %s" $n $worst $wpin]

# SDF of the routed netlist at one corner, from its extracted parasitics
# Environment: BLOCK, PLATFORM_DIR, CORNER, NETLIST, SPEF, SDC, SDF

source [file join [file dirname [file normalize [info script]]] layout_views.tcl]
set corner $::env(CORNER)
read_views $corner

foreach name {NETLIST SPEF SDC} {
  if {![file exists $::env($name)]} {
    error "no $name $::env($name)"
  }
}
read_verilog $::env(NETLIST)
link_design $::env(BLOCK)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# A driver that loads something must have its parasitics, or its delays
# read low. Unloaded carry outputs of the adders and unused macro outputs
# have none, and need none.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare {}
set unloaded 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} { continue }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "parasitics: unannotated driver $name not found"
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  } else {
    incr unloaded
  }
}
if {[llength $bare] > 0} {
  error "parasitics: [llength $bare] drivers with loads have none, first [lindex $bare 0]"
}
puts "parasitics: $::env(SPEF), $unloaded unloaded drivers without"

# The timer's early and late delays of this corner go into the SDF's
# minimum and maximum fields.
set sdf $::env(SDF)
file mkdir [file dirname $sdf]
write_sdf -divider / -digits 4 -no_timestamp $sdf.part
file rename -force $sdf.part $sdf
puts "SDF: $sdf"

# Clock domain of a pin, by the root mux of the tree that reaches it

set roots {
  u_clkrst/u_lclk_mux/u_mux  lclk
  u_clkrst/u_hclk_mux/u_mux  hclk
  u_clkrst/u_pxclk_mux/u_mux pxclk
  u_clkrst/u_fclk_mux/u_mux  fclk
}
foreach root [dict keys $roots] {
  if {[$block findInst $root] eq "NULL"} {
    error "no clock root $root in the layout"
  }
}

# Walks back from a clock pin through buffers, inverters and clock gates to
# the root mux of its domain. In shift mode every root passes sclk, so the
# tree, not the clock, names the domain.
proc domain_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driving cell"
    }
    set inst [$driver getInst]
    if {[dict exists $::roots [$inst getName]]} {
      return [dict get $::roots [$inst getName]]
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] ni {ENA SE}} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      error "clock path through [$inst getName] ([[$inst getMaster] getName]), which is no buffer, inverter or gate"
    }
    set iterm [lindex $inputs 0]
  }
  error "no clock root within 64 cells of [[$iterm getInst] getName]"
}

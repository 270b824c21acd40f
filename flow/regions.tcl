# Cells that repair or the tree builder add join no group, so the legalizer
# keeps them out of a fenced region even where all that they drive stands
# inside it. Such a buffer or inverter joins the region's group, as does any
# cell whose every neighbour belongs there, before each legalization.
proc region_member {inst groups} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  set name [$inst getName]
  foreach candidate $groups {
    if {[string match "$candidate/*" $name]} {
      return $candidate
    }
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc join_region_groups {{masters {*}}} {
  set block [ord::get_db_block]
  set groups [lmap group [$block getGroups] { $group getName }]
  if {[llength $groups] == 0} { return }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst isFixed]} { continue }
      if {![matches_any [$master getName] $masters]} { continue }
      set loads {}
      set drivers {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} { continue }
          if {[$iterm isOutputSignal]} {
            lappend loads [region_member $neighbour $groups]
          } else {
            lappend drivers [region_member $neighbour $groups]
          }
        }
        if {[llength [$net getBTerms]] > 0} {
          lappend loads ""
        }
      }
      set loads [lsort -unique $loads]
      set all [lsort -unique [concat $loads $drivers]]
      set buffer [expr {[llength [$inst getITerms]] <= 4 && [$master getType] eq "CORE"}]
      if {[llength $loads] == 1 && [lindex $loads 0] ne "" && ($buffer || $all eq $loads)} {
        [$block findGroup [lindex $loads 0]] addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  if {$joined > 0} {
    puts "regions: $joined added cells joined the groups of their loads"
  }
  return $joined
}

# Cells that join a fenced region move into it, which changes their paths and
# the wires that reach them, so the design and timing are repaired again
# until none moves. The estimate script updates the parasitics after each
# move. scan_en holds a constant in both modes, which hides its slews from
# repair, so its case is lifted for the design repair.
proc repair_after_joins {estimate} {
  for {set round 0} {$round < 3 && [join_region_groups] > 0} {incr round} {
    detailed_placement
    uplevel #0 $estimate
    foreach mode {shift func} {
      set_mode $mode
      unset_case_analysis [get_ports scan_en]
    }
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    set_mode shift
    set_case_analysis 1 [get_ports scan_en]
    set_mode func
    repair_timing -setup
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use $::hold_cells
  }
  # The last round's hold cells join too, or the legalizer puts those of the
  # SRAM pins outside the store's fence, far from their pins. Other cells
  # would need another repair once moved.
  join_region_groups $::hold_cells
  detailed_placement
}

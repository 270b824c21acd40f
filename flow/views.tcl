# Hand-off views of the final layout. VIEW=model writes the timing model and
# parasitics of one corner, VIEW=layout the abstract, constraints and netlist.

set ::env(DB) $::env(PNR_DIR)/eco.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
if {[file exists $flow_dir/../tools/view_hooks.tcl]} {
  source $flow_dir/../tools/view_hooks.tcl
}
if {[info commands time_as_signoff] eq ""} {
  error "views: the router cannot be set to time as sign-off does"
}
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)
set part $::env(BLOCK)
file mkdir $views

set ::clock_tree_built 1
read_constraints $::env(SDC) -mode func
set_propagated_clock [all_clocks]

# Model pin and edge of every clock edge of the block, as {pin timing_type
# time}. A generated clock takes the pin of its first master that enters on
# a port, and the edge of that pin that comes at the same time: hclk and the
# forwarded clocks rise and fall with rising lclk edges.
proc model_clock_edges {} {
  with_output_to_variable text report_clock_properties
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> name period rise fall]} {
      dict set waveforms $name [list $period $rise $fall]
    }
  }
  set file $::views/clocks_$::corner.sdc
  write_sdc -mode func $file
  set handle [open $file]
  set sdc [read $handle]
  close $handle
  file delete $file
  set pins {}
  set masters {}
  foreach line [split $sdc \n] {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> name port]} {
      dict set pins $name $port
    } elseif {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $line -> name master]} {
      dict set masters $name $master
    }
  }

  set edges {}
  dict for {name waveform} $waveforms {
    set root $name
    while {![dict exists $pins $root]} {
      if {![dict exists $masters $root]} {
        error "clock $name reaches no clock port"
      }
      set root [dict get $masters $root]
    }
    lassign [dict get $waveforms $root] period root_rise root_fall
    foreach mark {^ v} time [lrange $waveform 1 2] {
      set type ""
      foreach {kind start} [list rising_edge $root_rise falling_edge $root_fall] {
        set cycles [expr {($time - $start) / $period}]
        if {abs($cycles - round($cycles)) < 1e-6} {
          set type $kind
          break
        }
      }
      if {$type eq ""} {
        error "the $mark edge of $name comes with no edge of [dict get $pins $root]"
      }
      dict set edges "$name $mark" [list [dict get $pins $root] $type $time]
    }
  }
  return $edges
}

# Clock-to-output arcs as the routed block times them. The model writer
# leaves the derates out of these arcs and gives a forwarded clock none, so
# every point of a table is the arrival at the pin, derates included, with
# that transition at the clock pins and that load on the outputs. Returns
# {port {delays {{pin type side edge} values} slews {{side edge} values}}}.
proc output_arcs {edges transitions loads} {
  set clock_pins [lsort -unique [lmap {key edge} $edges {lindex $edge 0}]]
  foreach transition $transitions {
    set_input_transition $transition [get_ports $clock_pins]
    foreach load $loads {
      set_load $load [all_outputs]
      foreach port [all_outputs] {
        set name [get_full_name $port]
        with_output_to_variable text [list report_arrival $port]
        set point {}
        foreach line [split [string trim $text] \n] {
          if {$line eq ""} { continue }
          if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock mark \
                  rise_early rise_late fall_early fall_late]} {
            error "output arcs: no arrival in '$line' at $name"
          }
          lassign [dict get $edges "$clock $mark"] pin type time
          foreach {side edge value} [list early rise $rise_early late rise $rise_late \
                                          early fall $fall_early late fall $fall_late] {
            if {$value eq "---"} { continue }
            set key [list $pin $type $side $edge]
            set value [expr {$value - $time}]
            if {[dict exists $point $key]} {
              set value [expr {$side eq "early" ? min($value, [dict get $point $key]) \
                                                : max($value, [dict get $point $key])}]
            }
            dict set point $key $value
          }
        }
        dict for {key value} $point {
          lappend arrivals($name) $key
          lappend delays($name,$key) [format %.2f $value]
        }
        foreach side {early late} extreme {min max} {
          foreach edge {rise fall} {
            lappend slews($name,$side,$edge) [format %.2f [get_property $port slew_${extreme}_$edge]]
          }
        }
      }
    }
  }
  set_input_transition 0 [get_ports $clock_pins]

  set measured {}
  foreach name [array names arrivals] {
    foreach key [lsort -unique $arrivals($name)] {
      if {[llength $delays($name,$key)] != [llength $transitions] * [llength $loads]} {
        error "output arcs: [lindex $key 0] to $name has a [join [lrange $key 2 3]] arrival at some points only"
      }
      dict set measured $name delays $key $delays($name,$key)
    }
    foreach side {early late} {
      foreach edge {rise fall} {
        dict set measured $name slews [list $side $edge] $slews($name,$side,$edge)
      }
    }
  }
  return $measured
}

# The timing groups of one output, early before late: the early times go in
# the groups with an sdf_cond, as the model writer has them. A credit for a
# shared clock path lowers the late arc and raises the early one, and the
# lag of the held slews raises the late one.
proc arc_groups {arcs credits lag loads} {
  set text ""
  set delays [dict get $arcs delays]
  foreach arc [lsort -unique [lmap {key values} $delays {lrange $key 0 1}]] {
    lassign $arc pin type
    foreach side {early late} check {hold setup} sign {1 -1} {
      append text "      timing() {\n        related_pin : \"$pin\";\n        timing_type : $type;\n"
      if {$side eq "early"} {
        append text "        sdf_cond : \"1'b1\";\n"
      }
      foreach edge {rise fall} {
        set key [list $pin $type $side $edge]
        if {![dict exists $delays $key]} { continue }
        set credit 0
        if {[dict exists $credits [list $check $edge]]} {
          set credit [dict get $credits [list $check $edge]]
        }
        if {$side eq "late"} {
          set credit [expr {$credit - $lag}]
        }
        set values [lmap value [dict get $delays $key] {format %.2f [expr {$value + $sign * $credit}]}]
        foreach group [list cell_$edge ${edge}_transition] \
                table [list $values [dict get $arcs slews [list $side $edge]]] {
          set rows {}
          for {set first 0} {$first < [llength $table]} {incr first [llength $loads]} {
            lappend rows "\"[join [lrange $table $first [expr {$first + [llength $loads] - 1}]] ,]\""
          }
          append text "        $group (clock_to_output) {\n"
          append text "          values([join $rows ", \\\n                 "]);\n        }\n"
        }
      }
      append text "      }\n"
    }
  }
  return $text
}

# Credit for the clock path that a forwarded clock shares with the registers
# behind a port. The path lies inside the model, where the top's timer can't
# credit it, so the checks of such an input come down by the credit that the
# block takes under the model's port budgets, and the arcs to such an output
# close in by it. The port budgets are read without their drivers, so that
# lclk has its fastest edge and the credit its smallest value. Returns
# {port {{check edge} credit}}.
proc shared_clock_credits {port_sdc clock_pins} {
  set ::block_model 0
  add_mode ports $port_sdc
  extract_for_timing
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name ni $clock_pins} {
      dict set ports $name [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    }
  }
  foreach crpr {1 0} {
    set ::sta_crpr_enabled $crpr
    dict for {name side} $ports {
      foreach {check delay} {hold min setup max} {
        foreach edge {rise fall} {
          set paths [find_timing_paths -${edge}_$side [get_ports $name] -path_delay $delay \
                       -scenes ports_$::corner -group_path_count 1 -sort_by_slack]
          if {[llength $paths] > 0} {
            set slack($crpr,$name,$check,$edge) [get_property [lindex $paths 0] slack]
          }
        }
      }
    }
  }
  set ::sta_crpr_enabled 1

  set credits {}
  dict for {name side} $ports {
    foreach check {hold setup} {
      foreach edge {rise fall} {
        if {![info exists slack(1,$name,$check,$edge)]} { continue }
        set credit [expr {floor(100 * ($slack(1,$name,$check,$edge) - $slack(0,$name,$check,$edge))) / 100}]
        if {$credit > 0} {
          dict set credits $name [list $check $edge] $credit
        }
      }
    }
  }
  return $credits
}

# How much later sign-off's timer finds the clocks, for the slews of the held
# test controls. That timer works out slews through the arcs that case
# analysis holds and merges them into the clock muxes, the router's timer
# leaves them out, and the clocks behind the muxes then come up to 1.5 ps
# early here. The lag is measured with the clock pins' edges at their
# fastest, where it is largest, by giving the gates that a held input
# reaches the slews that they have with the test controls free and driven
# as sign-off drives them. Call it last on the func scene, since those slews
# stay. Returns {pins {pin lag} outputs {port lag}}: the lag of each model
# clock pin, the largest at its registers, and of the late arrival at each
# output.
proc held_slew_lags {edges signoff_sdc} {
  set handle [open $signoff_sdc]
  set drivers [regexp -all -inline -line {^set_driving_cell (.+) \[all_inputs\]$} [read $handle]]
  close $handle
  if {[llength $drivers] != 2} {
    error "held slews: $signoff_sdc drives the inputs in no single line"
  }
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::find_pin [get_full_name $port]]]
    if {$value in {0 1}} {
      lappend held $port $value
    }
  }
  set reached {}
  foreach cell [get_cells *] {
    set outputs {}
    set constant 0
    foreach pin [get_pins -of_objects $cell] {
      set value [sta::pin_sim_logic_value $pin]
      if {[get_property $pin direction] eq "output"} {
        if {$value ni {0 1}} {
          lappend outputs $pin
        }
      } elseif {$value in {0 1}} {
        set constant 1
      }
    }
    if {$constant} {
      lappend reached {*}$outputs
    }
  }

  set registers {}
  dict for {key edge} $edges {
    lassign $key clock mark
    if {$mark eq "^"} {
      dict lappend registers [lindex $edge 0] {*}[all_registers -clock [get_clocks $clock] -clock_pins]
    }
  }
  foreach stage {before after} {
    if {$stage eq "after"} {
      foreach {port value} $held {
        set_driving_cell {*}[lindex $drivers 1] $port
        unset_case_analysis $port
      }
      set slews [lmap pin $reached {list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]}]
      foreach {port value} $held {
        set_case_analysis $value $port
      }
      set slower {}
      foreach pin $reached free $slews {
        foreach edge {rise fall} slew $free {
          if {$slew > [get_property $pin slew_max_$edge] + 0.005} {
            lappend slower $edge $slew $pin
          }
        }
      }
      foreach {edge slew pin} $slower {
        set_assigned_transition -$edge -max $slew $pin
      }
    }
    dict for {pin pins} $registers {
      dict set times $stage $pin [lmap register $pins {get_property $register arrival_max_rise}]
    }
    foreach port [all_outputs] {
      dict set times $stage [get_full_name $port] \
        [list [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]
    }
  }

  set lags {}
  dict for {name late_times} [dict get $times after] {
    set lag 0
    foreach late $late_times early [dict get $times before $name] {
      if {[string is double -strict $late] && [string is double -strict $early]} {
        set lag [expr {max($lag, $late - $early)}]
      }
    }
    set kind [expr {[dict exists $registers $name] ? "pins" : "outputs"}]
    dict set lags $kind $name [expr {ceil(100 * $lag) / 100}]
  }
  return $lags
}

# How much earlier sign-off's timer brings the data from an input pin to
# the first cells. Its driver of the pin, in the port budgets, leaves the
# wire inside the pin without delay and nearly without a slower edge, while
# the model counts both into its checks and the top's timer then lumps the
# wire into the pin's capacitance too. Each input's hold checks take on the
# difference on its worst hold path under the port budgets, with the
# sharpest edge at the pin, where it is largest: the wire's delay, and the
# slack lost when the first cells see the pin's own edge. Call it after the
# credits, since the first cells' slews stay. Returns {port {edge pad}}.
proc pin_wire_pads {clock_pins} {
  set scene ports_$::corner
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_pins
        || [sta::pin_case_logic_value [sta::find_pin $name]] in {0 1}} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
    if {[llength $loads] > 0} {
      dict set inputs $name $loads
    }
  }

  foreach stage {before after} {
    if {$stage eq "after"} {
      set edges {}
      dict for {name loads} $inputs {
        foreach edge {rise fall} {
          lappend edges $edge [get_property [get_ports $name] slew_min_$edge] $loads
        }
      }
      foreach {edge slew loads} $edges {
        set_assigned_transition -$edge -min -scene $scene $slew $loads
      }
    }
    dict for {name loads} $inputs {
      foreach edge {rise fall} {
        set paths [find_timing_paths -${edge}_from [get_ports $name] -path_delay min -scenes $scene \
                     -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} { continue }
        dict set slacks $stage $name $edge [get_property [lindex $paths 0] slack]
        if {$stage eq "before"} {
          lassign [get_property [lindex $paths 0] points] pin load
          dict set wires $name $edge [expr {[get_property $load arrival] - [get_property $pin arrival]}]
        }
      }
    }
  }

  set pads {}
  dict for {name edges} [dict get $slacks before] {
    dict for {edge before} $edges {
      set pad [expr {$before - [dict get $slacks after $name $edge] + [dict get $wires $name $edge]}]
      dict set pads $name $edge [expr {ceil(100 * max(0, $pad)) / 100}]
    }
  }
  return $pads
}

# a line of a table with every value lowered by a credit
proc lower_values {line credit} {
  set parts [split $line \"]
  for {set index 1} {$index < [llength $parts]} {incr index 2} {
    set values [lmap value [split [lindex $parts $index] ,] {format %.2f [expr {$value - $credit}]}]
    lset parts $index [join $values ,]
  }
  return [join $parts \"]
}

if {$::env(VIEW) eq "model"} {
  time_as_signoff
  extract_for_timing

  # timing model
  # One corner a session: with several loaded, a fast model takes the slow
  # corner's clock-to-output.
  set model $views/${part}_$corner.lib
  write_timing_model -scene func_$corner -library_name ${part}_$corner $model.new
  set edges [model_clock_edges]
  set transitions {0 10 20 40 80 160 320}
  set loads {1 2 5 10 20 40 80}
  set arcs [output_arcs $edges $transitions $loads]
  set clock_pins [lsort -unique [lmap {key edge} $edges {lindex $edge 0}]]
  set lags [held_slew_lags $edges $::env(SIGNOFF_SDC)]
  set credits [shared_clock_credits $::env(PORT_SDC) $clock_pins]
  set pads [pin_wire_pads $clock_pins]
  puts "held slew lags: [join [lmap {pin lag} [dict get $lags pins] {format "%s %.2f" $pin $lag}] {, }],\
        outputs up to [format %.2f [tcl::mathfunc::max {*}[dict values [dict get $lags outputs]]]]"
  dict for {name values} $credits {
    puts "shared clock credit $name: [join [lmap {key credit} $values {format "%s %s %.2f" {*}$key $credit}] {, }]"
  }
  puts "pin wire pads: [dict size $pads] inputs, up to\
        [format %.2f [tcl::mathfunc::max {*}[concat {*}[lmap {name edges} $pads {dict values $edges}]]]]"

  # The model's area is the die's, which the block takes at the top.
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
  set handle [open $model.new]
  set text [read $handle]
  close $handle
  if {![regsub {\n(\s*)area : [0-9.]+;} $text "\n\\1area : $area;" text]} {
    error "model: no area in $model.new"
  }
  set template "  lu_table_template(clock_to_output) {\n    variable_1 : input_net_transition;\n"
  append template "    variable_2 : total_output_net_capacitance;\n"
  append template "    index_1(\"[join $transitions ,]\");\n    index_2(\"[join $loads ,]\");\n  }\n"
  set at [string first "\n  cell (" $text]
  if {$at < 0} {
    error "model: no cell in $model.new"
  }
  set text "[string range $text 0 $at]$template[string range $text [expr {$at + 1}] end]"

  # Each output's arcs give way to the measured ones. The checks of the
  # inputs behind a forwarded clock come down by their credit, and every
  # hold check and late arc takes the lag of the held slews.
  set lines {}
  set pin ""
  set group {}
  foreach line [split $text \n] {
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
      set checks {}
    } elseif {$pin ne "" && $line eq "    \}"} {
      if {[dict exists $arcs $pin]} {
        set pin_credits {}
        if {[dict exists $credits $pin]} {
          set pin_credits [dict get $credits $pin]
        }
        set lag [dict get $lags outputs $pin]
        lappend lines {*}[split [string trimright [arc_groups [dict get $arcs $pin] $pin_credits $lag $loads] \n] \n]
        dict unset arcs $pin
      }
      if {[dict exists $credits $pin] && [llength [lsort -unique $checks]] > 1} {
        error "model: $pin has checks against [join [lsort -unique $checks] { and }]"
      }
      set pin ""
    } elseif {[dict exists $arcs $pin] && [regexp {^(      \w*capacitance\w*)( : | \()([0-9.]+)} $line -> attribute separator value]} {
      # The measured arcs hold the wire inside the pin, and their load is
      # what the top adds to it.
      if {[string trim $attribute] eq "capacitance"} {
        set pin_load $value
      }
      if {[string trim $attribute] eq "max_capacitance"} {
        set line "$attribute : [format %.5f [expr {$value - $pin_load}]];"
      } elseif {$separator eq " : "} {
        set line "$attribute : 0;"
      } else {
        set line "$attribute (0, 0);"
      }
    } elseif {$pin ne "" && $line eq "      timing() \{"} {
      set group [list $line]
      continue
    } elseif {[llength $group] > 0} {
      lappend group $line
      if {$line ne "      \}"} { continue }
      set body [join $group \n]
      set group {}
      if {![regexp {timing_type : (\w+);} $body -> type]} {
        error "model: a timing group of $pin has no type"
      }
      if {$type in {rising_edge falling_edge}} {
        if {![dict exists $arcs $pin]} {
          error "model: $pin has a $type arc in $model.new and none measured"
        }
        continue
      }
      if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check]} {
        regexp {related_pin : "([^"]+)";} $body -> related
        lappend checks $related
        set credit 0
        foreach row [split $body \n] {
          if {[regexp {^\s+(rise|fall)_constraint\(} $row -> edge]} {
            set credit 0
            if {[dict exists $credits $pin [list $check $edge]]} {
              set credit [dict get $credits $pin [list $check $edge]]
            }
            if {$check eq "hold" && [dict exists $lags pins $related]} {
              set credit [expr {$credit - [dict get $lags pins $related]}]
            }
            if {$check eq "hold" && [dict exists $pads $pin $edge]} {
              set credit [expr {$credit - [dict get $pads $pin $edge]}]
            }
          } elseif {$credit != 0 && [regexp {^\s*(values\()?"[-0-9.,]+"} $row]} {
            set row [lower_values $row $credit]
          }
          lappend lines $row
        }
        continue
      }
      lappend lines {*}[split $body \n]
      continue
    }
    lappend lines $line
  }
  if {[dict size $arcs] > 0} {
    error "model: no pin for the measured arcs of [join [dict keys $arcs] {, }]"
  }
  set handle [open $model w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  file delete $model.new

  # parasitics
  # The kit has one set of extraction rules, so the three corners' SPEF files
  # are the same.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${part}_$corner.spef
} else {
  # abstract
  # The top may route nothing over the block. Every metal layer up to M8 is
  # blocked over the whole die, and M9 everywhere but on the supply pins, so
  # that the top's M9 straps can land on them.
  write_abstract_lef -bloat_occupied_layers $views/$part.lef.new
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "abstract: no supply pin on M9"
  }

  # M9 outside the pins, slab by slab between the pins' x edges
  set edges [list [$die xMin] [$die xMax]]
  foreach pin $pins {
    lappend edges [lindex $pin 0] [lindex $pin 2]
  }
  set edges [lsort -integer -unique $edges]
  set free {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend covered [list $y0 $y1]
      }
    }
    set bottom [$die yMin]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y0 y1
      if {$y0 > $bottom} {
        lappend free [list $left $bottom $right $y0]
      }
      set bottom [expr {max($bottom, $y1)}]
    }
    if {$bottom < [$die yMax]} {
      lappend free [list $left $bottom $right [$die yMax]]
    }
  }

  set um {apply {{value dbu} { format %.3f [expr {double($value) / $dbu}] }}}
  set whole "[{*}$um [$die xMin] $dbu] [{*}$um [$die yMin] $dbu] [{*}$um [$die xMax] $dbu] [{*}$um [$die yMax] $dbu]"
  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    append obstruction "    LAYER $layer ;\n      RECT $whole ;\n"
  }
  append obstruction "    LAYER M9 ;\n"
  foreach rect $free {
    append obstruction "      RECT [join [lmap value $rect { {*}$um $value $dbu }]] ;\n"
  }
  append obstruction "  END\n"

  set handle [open $views/$part.lef.new]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "abstract: no obstruction section in $views/$part.lef.new"
  }
  set text "[string range $text 0 $start]$obstruction[string range $text [expr {$end + 7}] end]"
  if {![regsub {\n(\s*)CLASS BLOCK ;\n} $text "\n\\1CLASS BLOCK ;\n\\1SYMMETRY X Y ;\n\\1SITE $site ;\n" text]} {
    error "abstract: no CLASS BLOCK in $views/$part.lef.new"
  }
  set handle [open $views/$part.lef w]
  puts -nonewline $handle $text
  close $handle
  file delete $views/$part.lef.new

  # constraints of both modes
  write_sdc -mode func $views/${part}_func.sdc
  add_mode shift $::env(SDC_SHIFT)
  read_constraints $::env(SDC_SHIFT) -mode shift
  write_sdc -mode shift $views/${part}_shift.sdc

  # netlist without taps and fill
  set fill_cells {}
  foreach vt $vt_flavors {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  write_verilog -remove_cells [concat $tap_cell $fill_cells] $views/$part.v
}

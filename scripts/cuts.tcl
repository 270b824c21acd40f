# Resistance of the via cuts in extraction
#
# The kit's technology LEF gives its cut layers no resistance, and the open
# extractor takes a cut's resistance from its layer, so that it counts
# every via at 0 ohm on the bare database. The platform's wire estimates
# name a resistance for each cut layer (set_layer_rc -via), and sign-off
# gives the cut layers those values before it extracts. use_cut_resistances
# does the same in the open timer's sessions of the own checks and of the
# ECO stage's forwarded-clock choice, so that their slews and delays on
# extracted wires include the vias. Liberty must be read first, since the
# values are in its resistance unit. The router's own extraction counts the
# vias without it.

proc cut_resistances {platform} {
  set file $platform/setRC.tcl
  if {![file exists $file]} {
    error "cut resistances: no $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set cuts {}
  foreach {- layer value} [regexp -all -inline -line \
      {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $text] {
    if {![string is double -strict $value] || $value <= 0} {
      error "cut resistances: resistance '$value' of $layer in $file"
    }
    dict set cuts $layer [expr {[sta::resistance_ui_sta $value]}]
  }
  if {[dict size $cuts] == 0} {
    error "cut resistances: $file sets no via resistance"
  }
  return $cuts
}

proc use_cut_resistances {platform} {
  if {[sta::unit_scale_abbrev_suffix resistance] eq ""} {
    error "cut resistances: no resistance unit; read Liberty first"
  }
  set tech [ord::get_db_tech]
  set set {}
  dict for {layer ohms} [cut_resistances $platform] {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "CUT"} {
      error "cut resistances: $layer is no cut layer of the technology"
    }
    $tech_layer setResistance $ohms
    lappend set [format "%s %.1f" $layer $ohms]
  }
  puts "cut resistances (ohm): [join $set {, }]"
}

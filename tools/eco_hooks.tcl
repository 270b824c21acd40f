# Router commands of the change stage on a routed layout, sourced by flow/change.tcl

# The router's netlist update keeps the cells and wires that still serve,
# then places, repairs and globally routes the rest.
proc take_netlist {netlist} {
  update_layout -extract_args "-ext_model_file $::platform/rcx_patterns.rules" $netlist
}

# Router options of laypnr's own, sourced by flow/setup.tcl after the constraints

# Repairs go on with the ends that can meet when a few cannot.
set_opt_config -close_reachable 1

# The tree builder copies gates of the clock network, the clock muxes too,
# and sclk and test_mode would then reach every copy. It copies none.
set cts_tool_options {-no_gate_clones}

# From the clock tree on, estimates follow the kit's extraction rules, so
# that the repairs see about the wires that extraction finds after routing.
proc estimate_by_extraction_rules {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
}

# Extraction hands its result to the timer directly, without a SPEF.
proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

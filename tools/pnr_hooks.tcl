# Router options of laypnr's own, sourced by flow/setup.tcl after the constraints

# Repairs go on with the ends that can meet when a few cannot.
set_opt_config -close_reachable 1

# The tree builder copies gates of the clock network, the clock muxes too,
# and sclk and test_mode would then reach every copy. It copies none.
set cts_tool_options {-no_gate_clones}

# Router options of laypnr's own, sourced by flow/setup.tcl after the constraints

# Repairs go on with the ends that can meet when a few cannot.
set_opt_config -close_reachable 1

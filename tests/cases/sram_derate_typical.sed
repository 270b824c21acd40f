# the SRAM derate of a view taken as if it were a standard cell's at SS
s/^set_timing_derate -late [0-9.]* -cell_delay \[get_lib_cells \*\/fake\*\]/set_timing_derate -late 1.10 -cell_delay [get_lib_cells *\/fake*]/

# longridge_dptx_uhd at 1.5 GHz, on release 2.0's outline and pins
source [file join [file dirname [file normalize [info script]]] longridge_dptx_uhd.tcl]

# At 666.7 ps the store SRAMs' reads into the tracker have under 10 ps in hand
# at SS with a gate's delay of skew against them, and the writes have over
# 60 ps, so the gates take their clock one net up.
set store_clock_lift 1

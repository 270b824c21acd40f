# longridge_dptx_uhd at 1.5 GHz, on release 2.0's outline and pins
source [file join [file dirname [file normalize [info script]]] longridge_dptx_uhd.tcl]

# ECO keep-out
# Run signoff-18 (commit a4f91e2) dropped VSS 3.37% at SS, against 3%, at the
# east end of the VSS rail at y = 1.62 um in the channel between store SRAMs 2
# and 3: its last stack stands at x = 175.0 um (10 mV), and the rail runs on
# to 179.9 um under 15 hold and clock cells, which took it to 23.6 mV. Its
# two rows clear that end, from half a strap pitch past the stack.
set eco_keepouts {{177.7 1.35 180.0 1.89}}

# longridge_dptx_uhd at 1.5 GHz, on release 2.0's outline and pins
source [file join [file dirname [file normalize [info script]]] longridge_dptx_uhd.tcl]

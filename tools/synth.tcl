# Synthesis of one part at the slow corner; KEY=VALUE words replace these defaults
array set arg {top longridge_dptx define {} out build/synth rtl rtl depth 12 threads 4 vt {LVT RVT SLVT} sdc constraints/func.sdc leak 0.04 effort high}
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value] || ![info exists arg($key)]} {
        error "synth.tcl: unknown word '$word'"
    }
    set arg($key) $value
}
file mkdir $arg(out)
set_thread_count $arg(threads)

# standard cells at SS, then the SRAM views
# The SRAM views are in ns and pF, so they are read after the cells, whose first
# file sets ps and fF for the whole run. All three thresholds are offered, and
# the leakage price keeps SLVT to the few paths that need it.
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt $arg(vt) {
    read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach family {AO INVBUF OA SIMPLE} {
        read_liberty [glob $kit/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz]
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_256x256 fakeregfile_64x64} {
    read_liberty $kit/$macro.lib
}

# cells left out
# Flops are DFFHQNx1 to x3 alone, because each has an SDFH twin for the scan
# swap, and DFFASRHQNx1 is left for the reset synchronizers. The platform's
# fractional drives stay out as in the stock flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* SDF*}
if {$arg(leak) != 0.04} {
    set_layout_estimate -figures [list leak_price $arg(leak)]
}

# design
# Registers keep their names and values for the equivalence and RTL checks, and
# every unit stays a module so that the floorplan can find its cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy dptx_*
set defines {}
foreach name $arg(define) {
    lappend defines -define $name=1
}
read_rtl -top $arg(top) {*}$defines -parameter PACE_DEPTH=$arg(depth) [lsort [glob $arg(rtl)/*.v]]
read_sdc -read_dir /opt/signoff $arg(sdc)

synthesize -effort $arg(effort) -stages $arg(out)/stages

# results
write_netlist $arg(out)/$arg(top).v
report_results > $arg(out)/results.txt
report_cell_usage > $arg(out)/cells.txt
report_estimate -path_count 4 > $arg(out)/estimate.txt
report_checks -path_count 20 > $arg(out)/paths.txt
report_self_check > $arg(out)/self_check.txt

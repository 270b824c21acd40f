# Deliberate bad case for the divider run check: the divider's D pin is
# driven again through an OR gate whose other input is u_h_rst's output,
# which falls through that flop's asynchronous clear, as the run input did
# before it passed an lclk synchronizer. The layout's database is edited, and
# the timer follows it.
set d [get_pins u_clkrst/u_div/div_q*/D]
set h_rst [get_pins u_clkrst/u_h_rst/sync_q*/QN]
if {[llength $d] != 1 || [llength $h_rst] != 1} {
  error "divider case: no single divider D pin and u_h_rst output"
}
set block [ord::get_db_block]
set d_term [sta::sta_to_db_pin $d]
set h_rst_net [[sta::sta_to_db_pin $h_rst] getNet]
set run_net [$d_term getNet]
set master [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
set gate [odb::dbInst_create $block $master case_run_or]
set case_net [odb::dbNet_create $block case_run]
$d_term disconnect
[$gate findITerm A] connect $run_net
[$gate findITerm B] connect $h_rst_net
[$gate findITerm Y] connect $case_net
$d_term connect $case_net
puts "divider case: [get_full_name $d] takes [$h_rst_net getName] through case_run_or"

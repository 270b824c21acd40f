# The function constraints with lclk at 300 ps, too fast for any enable of
# the pacing FIFO's gates, for the bad case of the gate enable check.
source constraints/func.sdc
create_clock -name lclk -period 300 [get_ports lclk]

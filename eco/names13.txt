# The spare flop that holds FULL_UPDATE, under the name of the synthesized
# register, for the equivalence check of the routed netlist with the RTL
spare_c5_r3_sdfh_0 u_regs/full_update$_SDFFE_PP0P_

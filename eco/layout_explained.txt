# Layout changes outside the ECO's units that are accepted: cell, net or pin, a name pattern (* and ?), and the reason
net net4915 detour of the router round the pins of the new flop u_regs/phy_status_last[4], placed in the fill on its route
net net5121 detour round the pins of the new flop u_regs/phy_status_last[4], placed in the fill on its route
net u_pacefifo0/_00811_ detour round the pins of the new flop u_regs/phy_status_last[4], placed in the fill on its route
net u_rsenc0/_155_ detour round the pins of the new flop u_regs/phy_status_last[3], placed in the fill 0.6 um away
net net6866 detour round the pins of the new flop u_regs/phy_status_last[2], placed in the fill on its route
net net6867 detour round the pins of the new buffer load_slew11037 on the register unit's nets, placed in the fill on its route
net net6884 detour round the pins of the new flop u_regs/err[4], placed in the fill on its route
net u_framer/_00934_ detour round the pins of the new flop u_regs/err[4], placed in the fill on its route
net net7614 detour round the pins of the new flop u_regs/irq_en[4], placed in the fill on its route
net u_framer/_04142_ detour round the pins of the new flop u_regs/irq_en[4], placed in the fill on its route

# Registers of the hairpin ECO
# A register that the base netlist lacks names the register whose clock
# leaf, scan enable and chain position it takes.

u_loop.node_data[51]    u_loop.node_data[50]
u_loop.bcast_data[30]
u_regs.error_bits[3]    u_regs.error_bits[2]
u_regs.cfg_rdata[3]

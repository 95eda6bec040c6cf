# Hairpin rule on the base walker's nets
#
# Each line is a gate or a flop of the rule, mapped onto a spare of the base
# layout. A pin's net is one of:
#   reg:NAME/PIN    the net at a pin of the register of that RTL name
#   macro:INST/PIN  the net at a pin of a macro
#   net:NAME        a net of the base netlist
#   port:NAME       the net of an input port, behind its buffer
#   NAME            a net of the rule
# An output given as reg:NAME/D takes over that register's D pin, and the
# net that drove the pin before stays as reg:NAME/D on the input side.
#
# Base nets, traced from the registers and ports of the base walker. The
# walker's layout flow keeps every net named here as synthesis gave it
# (flow/mre_walker/setup.tcl), so that repair neither renames nor inverts it:
#   _818727696824_  ~node_good, the base drop cause
#   _756533080267_  register write to ERROR
#   _615842280173_  request_address is ERROR
# The bank select and node_valid drive wide fanouts, which repair must be free
# to buffer, so the rule takes them from their registers' QN.

# Hairpin bit of the node, picked from the read data by the registered bank
gate INVx1    Y=read_bank_0  A=reg:u_loop.read_bank[0]/QN
gate INVx1    Y=read_bank_1  A=reg:u_loop.read_bank[1]/QN
gate INVx1    Y=read_bank_2  A=reg:u_loop.read_bank[2]/QN
gate INVx1    Y=read_bank_3  A=reg:u_loop.read_bank[3]/QN
gate INVx1    Y=read_bank_4  A=reg:u_loop.read_bank[4]/QN
gate INVx1    Y=read_bank_5  A=reg:u_loop.read_bank[5]/QN
gate INVx1    Y=read_bank_6  A=reg:u_loop.read_bank[6]/QN
gate INVx1    Y=read_bank_7  A=reg:u_loop.read_bank[7]/QN
gate AOI22x1  Y=hairpin_read_01_n  A1=macro:u_loop.g_bank[0].u_bank.u_macro/rd_out[51]  A2=read_bank_0  B1=macro:u_loop.g_bank[1].u_bank.u_macro/rd_out[51]  B2=read_bank_1
gate AOI22x1  Y=hairpin_read_23_n  A1=macro:u_loop.g_bank[2].u_bank.u_macro/rd_out[51]  A2=read_bank_2  B1=macro:u_loop.g_bank[3].u_bank.u_macro/rd_out[51]  B2=read_bank_3
gate AOI22x1  Y=hairpin_read_45_n  A1=macro:u_loop.g_bank[4].u_bank.u_macro/rd_out[51]  A2=read_bank_4  B1=macro:u_loop.g_bank[5].u_bank.u_macro/rd_out[51]  B2=read_bank_5
gate AOI22x1  Y=hairpin_read_67_n  A1=macro:u_loop.g_bank[6].u_bank.u_macro/rd_out[51]  A2=read_bank_6  B1=macro:u_loop.g_bank[7].u_bank.u_macro/rd_out[51]  B2=read_bank_7
gate NAND2x1  Y=hairpin_read_low   A=hairpin_read_01_n  B=hairpin_read_23_n
gate NAND2x1  Y=hairpin_read_high  A=hairpin_read_45_n  B=hairpin_read_67_n
gate NOR2x1   Y=hairpin_read_n     A=hairpin_read_low   B=hairpin_read_high
flop u_loop.node_data[51]  D=hairpin_read_n  QN=hairpin_bit

# L3 interface against the ingress interface
# Both registers give QN, so each XOR sees the true difference.
gate XOR2x2   Y=interface_differs_0   A=reg:u_loop.node_data[39]/QN  B=reg:u_loop.node_context[40]/QN
gate XOR2x2   Y=interface_differs_1   A=reg:u_loop.node_data[40]/QN  B=reg:u_loop.node_context[41]/QN
gate XOR2x2   Y=interface_differs_2   A=reg:u_loop.node_data[41]/QN  B=reg:u_loop.node_context[42]/QN
gate XOR2x2   Y=interface_differs_3   A=reg:u_loop.node_data[42]/QN  B=reg:u_loop.node_context[43]/QN
gate XOR2x2   Y=interface_differs_4   A=reg:u_loop.node_data[43]/QN  B=reg:u_loop.node_context[44]/QN
gate XOR2x2   Y=interface_differs_5   A=reg:u_loop.node_data[44]/QN  B=reg:u_loop.node_context[45]/QN
gate XOR2x2   Y=interface_differs_6   A=reg:u_loop.node_data[45]/QN  B=reg:u_loop.node_context[46]/QN
gate XOR2x2   Y=interface_differs_7   A=reg:u_loop.node_data[46]/QN  B=reg:u_loop.node_context[47]/QN
gate XOR2x2   Y=interface_differs_8   A=reg:u_loop.node_data[47]/QN  B=reg:u_loop.node_context[48]/QN
gate XOR2x2   Y=interface_differs_9   A=reg:u_loop.node_data[48]/QN  B=reg:u_loop.node_context[49]/QN
gate XOR2x2   Y=interface_differs_10  A=reg:u_loop.node_data[49]/QN  B=reg:u_loop.node_context[50]/QN
gate XOR2x2   Y=interface_differs_11  A=reg:u_loop.node_data[50]/QN  B=reg:u_loop.node_context[51]/QN
gate NOR3x1   Y=interface_same_0      A=interface_differs_0  B=interface_differs_1   C=interface_differs_2
gate NOR3x1   Y=interface_same_1      A=interface_differs_3  B=interface_differs_4   C=interface_differs_5
gate NOR3x1   Y=interface_same_2      A=interface_differs_6  B=interface_differs_7   C=interface_differs_8
gate NOR3x1   Y=interface_same_3      A=interface_differs_9  B=interface_differs_10  C=interface_differs_11
gate NAND2x1  Y=interface_differs_low   A=interface_same_0  B=interface_same_1
gate NAND2x1  Y=interface_differs_high  A=interface_same_2  B=interface_same_3
gate NOR3x1   Y=hairpin_match  A=interface_differs_low  B=interface_differs_high  C=hairpin_bit

# Drop bit of the broadcast register
gate INVx1    Y=node_valid_true  A=reg:u_loop.node_valid/QN
gate NAND3x1  Y=hairpin_drop_n   A=port:rst_n  B=node_valid_true  C=hairpin_match
gate INVx1    Y=drop_base_n     A=reg:u_loop.bcast_data[30]/D
gate NAND2x1  Y=reg:u_loop.bcast_data[30]/D  A=drop_base_n  B=hairpin_drop_n

# ERROR bit 3, set by a hairpin drop and cleared by a write of 1
# The true write_data[3] net also drives the banks' write data, and a long
# branch from it broke the slew limit, so the rule inverts the flop's own QN.
gate INVx1    Y=write_data_3     A=reg:u_regs.write_data[3]/QN
gate NAND2x1  Y=error_clear_3_n  A=net:_756533080267_  B=write_data_3
gate NAND3x1  Y=error_keep_3_n   A=port:rst_n  B=error_bit_3  C=error_clear_3_n
gate OAI21x1  Y=error_next_3     A1=hairpin_drop_n  A2=net:_818727696824_  B=error_keep_3_n
gate INVx1    Y=error_next_3_n   A=error_next_3
flop u_regs.error_bits[3]  D=error_next_3_n  QN=error_bit_3

# ERROR read value, bit 3
# The base has no read decode with rst_n, and a branch from the one without
# it broke the slew limit, so the rule decodes the read from the registers'
# QN. A read never meets a clear, which needs a write, so in a read the keep
# term is rst_n & error_bits[3] and brings rst_n along. The two gates on the
# base D path come first, so that they take the spares nearest the register.
gate INVx1    Y=rdata_base_3_n   A=reg:u_regs.cfg_rdata[3]/D
gate OAI21x1  Y=reg:u_regs.cfg_rdata[3]/D  A1=error_keep_3_n  A2=error_read_n  B=rdata_base_3_n
gate INVx1    Y=register_request  A=reg:u_regs.register_request/QN
gate NAND3x1  Y=error_read_n      A=register_request  B=reg:u_regs.access_write/QN  C=net:_615842280173_

# DROPS_PAIR DELTA ON THE 1.4 BASE
# PORT  MODE  INSTANCE  PIN. A range in the port and in the instance runs bit
# by bit side by side. net: the port takes the net on the pin. cut: the pin
# leaves its net for the port. decode: the port takes the loads of the net on
# the pin in its own polarity, other than scan inputs and the flop's own data.

# TAKING THE COMMAND
# The command's range bits, its write flag and bit 10 as the take
# multiplexer of addr_q[10] gets it, and the take itself.
cmd_n[15:11]             net     u_reg_front.cmd_addr[15:11]$_DFFE_PP_      QN
cmd0_n                   net     u_reg_front.cmd_addr[0]$_DFFE_PP_          QN
cmd_write_n              net     u_reg_front.cmd_write$_DFFE_PP_            QN
cmd10                    net     _34995_                                    B1
cmd10_pair               cut     _34995_                                    B1
take                     net     rebuffer3625                               Y

# PAIR FLAG
# A spare flop of the register core's islands, on core_clk and on its chain
pair_d                   cut     spare_core_1_83                            D
pair_n                   net     spare_core_1_83                            QN

# CAPTURED COMMAND
addr_low_n[2:1]          net     u_reg_core.addr_q[2:1]$_DFFE_PP_           QN

# CONTROL
state_n[2:0]             net     u_reg_core.state[2:0]$_DFFE_PP_            QN
req_seen_n               net     u_reg_core.u_req_sync.q$_DFF_P_            QN
init_done_n              net     u_sweep.init_done$_DFF_P_                  QN

# EVEN BANKS' COMPLETION
even_valid_n[0]          net     g_bank[0].u_bank.res_valid$_DFF_P_         QN
even_valid_n[1]          net     g_bank[2].u_bank.res_valid$_DFF_P_         QN
even_valid_n[2]          net     g_bank[4].u_bank.res_valid$_DFF_P_         QN
even_valid_n[3]          net     g_bank[6].u_bank.res_valid$_DFF_P_         QN
even_reg_n[0]            net     g_bank[0].u_bank.res_reg$_DFF_P_           QN
even_reg_n[1]            net     g_bank[2].u_bank.res_reg$_DFF_P_           QN
even_reg_n[2]            net     g_bank[4].u_bank.res_reg$_DFF_P_           QN
even_reg_n[3]            net     g_bank[6].u_bank.res_reg$_DFF_P_           QN

# ODD BANKS' READ DATA
odd_rdata_n[15:0]        net     g_bank[1].u_bank.res_rdata[15:0]$_DFF_P_   QN
odd_rdata_n[31:16]       net     g_bank[3].u_bank.res_rdata[15:0]$_DFF_P_   QN
odd_rdata_n[47:32]       net     g_bank[5].u_bank.res_rdata[15:0]$_DFF_P_   QN
odd_rdata_n[63:48]       net     g_bank[7].u_bank.res_rdata[15:0]$_DFF_P_   QN

# REGISTERS THAT CHANGE
valid_set_n[0]           net     _52600_                                    A
valid_set_n[1]           net     _52639_                                    A
valid_set_n[2]           net     _52686_                                    A
valid_set_n[3]           net     _52736_                                    A
valid_set_pair[0]        cut     _52601_                                    C1
valid_set_pair[1]        cut     _52640_                                    C1
valid_set_pair[2]        cut     _52687_                                    C1
valid_set_pair[3]        cut     _52737_                                    C1
rdata_high_d[15:0]       net     u_reg_core.rdata[31:16]$_DFFE_PP_          D

# CONSTANT
# A tie-high of the base near the register core, whose net has no load. An
# island's own tie-high has no net, and the sign-off command's frozen figures
# count such a cell as added once it gains one.
one                      net     _52827_                                    H
rdata_high_pair_d[15:0]  cut     u_reg_core.rdata[31:16]$_DFFE_PP_          D

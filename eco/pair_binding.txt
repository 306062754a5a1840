# DROPS_PAIR DELTA ON THE 1.4 BASE
# PORT  MODE  INSTANCE  PIN. A range in the port and in the instance runs bit
# by bit side by side. net: the port takes the net on the pin. cut: the pin
# leaves its net for the port. decode: the port takes the loads of the net on
# the pin in its own polarity, other than scan inputs and the flop's own data.

# CAPTURED COMMAND
addr_n[15:10]            net     u_reg_core.addr_q[15:10]$_DFFE_PP_         QN
addr_low_n[2:0]          net     u_reg_core.addr_q[2:0]$_DFFE_PP_           QN
write_n                  net     u_reg_core.write_q$_DFFE_PP_               QN
addr10_n                 decode  u_reg_core.addr_q[10]$_DFFE_PP_            QN

# CONTROL
state_n[2:0]             net     u_reg_core.state[2:0]$_DFFE_PP_            QN
req_seen_n               net     u_reg_core.u_req_sync.q$_DFF_P_            QN
init_done_n              net     u_sweep.init_done$_DFF_P_                  QN
reset                    net     u_core_reset.u_sync.rst_n_out$_DFF_P_      QN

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
odd_valid_d[0]           net     u_reg_core.op_valid[1]$_DFFE_PP_           D
odd_valid_d[1]           net     u_reg_core.op_valid[3]$_DFFE_PP_           D
odd_valid_d[2]           net     u_reg_core.op_valid[5]$_DFFE_PP_           D
odd_valid_d[3]           net     u_reg_core.op_valid[7]$_DFFE_PP_           D
odd_valid_pair_d[0]      cut     u_reg_core.op_valid[1]$_DFFE_PP_           D
odd_valid_pair_d[1]      cut     u_reg_core.op_valid[3]$_DFFE_PP_           D
odd_valid_pair_d[2]      cut     u_reg_core.op_valid[5]$_DFFE_PP_           D
odd_valid_pair_d[3]      cut     u_reg_core.op_valid[7]$_DFFE_PP_           D
rdata_high_d[15:0]       net     u_reg_core.rdata[31:16]$_DFFE_PP_          D
rdata_high_pair_d[15:0]  cut     u_reg_core.rdata[31:16]$_DFFE_PP_          D

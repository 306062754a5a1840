# GATE SPARE holds a gate of the DROPS_PAIR delta to a spare other than the
# nearest, and avoid SPARE keeps a spare out of the nearest choice.

# The even banks' completion buffers go beside their flops before the read
# data's buffers take the islands' BUFx4.
g_far[0].u_valid  spare_bank7_3_31       # 16.7 um from bank 0's res_valid
g_far[0].u_reg    spare_bank0_2_31       # 6.4 um from bank 0's res_reg
g_far[1].u_valid  spare_bank1_1_35       # 8.6 um from bank 2's res_valid
g_far[1].u_reg    spare_bank1_2_34       # 20.7 um from bank 2's res_reg
g_far[2].u_valid  spare_bank7_3_32       # 6.4 um from bank 4's res_valid
g_far[2].u_reg    spare_core_0_58        # 10.0 um from bank 4's res_reg
g_far[3].u_valid  spare_bank7_3_34       # 11.0 um from bank 6's res_valid
g_far[3].u_reg    spare_bank6_3_31       # 9.0 um from bank 6's res_reg

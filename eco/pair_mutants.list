pair_range_moved       | rtl/top/msa_reg_core.sv | cmd_pair  = cmd_addr[15:10] == 6'b001001                   | cmd_pair  = cmd_addr[15:10] == 6'b001011
pair_range_with_drops  | rtl/top/msa_reg_core.sv | cmd_pair  = cmd_addr[15:10] == 6'b001001                   | cmd_pair  = cmd_addr[15:11] == 5'b00100
pair_range_low_half    | rtl/top/msa_reg_core.sv | cmd_pair  = cmd_addr[15:10] == 6'b001001                   | cmd_pair  = cmd_addr[15:9] == 7'b0010010
pair_odd_addresses     | rtl/top/msa_reg_core.sv | == 6'b001001 & !cmd_addr[0] & !cmd_write                    | == 6'b001001 & !cmd_write
pair_odd_inverted      | rtl/top/msa_reg_core.sv | == 6'b001001 & !cmd_addr[0] & !cmd_write                    | == 6'b001001 & cmd_addr[0] & !cmd_write
pair_bit_1             | rtl/top/msa_reg_core.sv | == 6'b001001 & !cmd_addr[0] & !cmd_write                    | == 6'b001001 & !cmd_addr[1] & !cmd_write
pair_writes            | rtl/top/msa_reg_core.sv | == 6'b001001 & !cmd_addr[0] & !cmd_write                    | == 6'b001001 & !cmd_addr[0]
pair_flag_never        | rtl/top/msa_reg_core.sv | pair_q <= cmd_pair;                                         | pair_q <= 1'b0;
pair_bit10_kept        | rtl/top/msa_reg_core.sv | cmd_addr[10] & !cmd_pair, cmd_addr[9:0]}                    | cmd_addr[10], cmd_addr[9:0]}
pair_bit10_set         | rtl/top/msa_reg_core.sv | cmd_addr[10] & !cmd_pair, cmd_addr[9:0]}                    | cmd_addr[10] | cmd_pair, cmd_addr[9:0]}
odd_valid_never        | rtl/top/msa_reg_core.sv | op_valid[odd_bank] <= 1'b1;                                 | op_valid[odd_bank] <= 1'b0;
odd_valid_every_access | rtl/top/msa_reg_core.sv | if (state == WAIT && req_seen && init_done && pair_q)       | if (state == WAIT && req_seen && init_done)
odd_bank_even          | rtl/top/msa_reg_core.sv | assign odd_bank  = {addr_q[2:1], 1'b1};                     | assign odd_bank  = {addr_q[2:1], 1'b0};
odd_bank_far           | rtl/top/msa_reg_core.sv | assign odd_bank  = {addr_q[2:1], 1'b1};                     | assign odd_bank  = {!addr_q[2], addr_q[1], 1'b1};
upper_every_read       | rtl/top/msa_reg_core.sv | pair_done = state == BANK & pair_q &                        | pair_done = state == BANK &
upper_never            | rtl/top/msa_reg_core.sv | pair_done = state == BANK & pair_q &                        | pair_done = 1'b0 &
upper_from_even        | rtl/top/msa_reg_core.sv | op_rdata[2 * pair + 1][15:0];                               | op_rdata[2 * pair][15:0];
upper_high_half        | rtl/top/msa_reg_core.sv | op_rdata[2 * pair + 1][15:0];                               | op_rdata[2 * pair + 1][31:16];
upper_fifteen_bits     | rtl/top/msa_reg_core.sv | op_rdata[2 * pair + 1][15:0];                               | {1'b0, op_rdata[2 * pair + 1][14:0]};
upper_every_bank       | rtl/top/msa_reg_core.sv | if (op_done[2 * pair])                                      | if (1'b1)
pair_done_no_bank0     | rtl/top/msa_reg_core.sv | pair_q & (op_done[0]                                        | pair_q & (1'b0
pair_no_clear          | rtl/top/msa_reg_core.sv | assign op_clear    = is_drops;                              | assign op_clear    = is_drops & !pair_q;

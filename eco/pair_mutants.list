pair_range_moved       | rtl/top/msa_reg_core.sv | assign is_pair_range = addr_q[15:10] == 6'b001001;           | assign is_pair_range = addr_q[15:10] == 6'b001011;
pair_range_with_drops  | rtl/top/msa_reg_core.sv | assign is_pair_range = addr_q[15:10] == 6'b001001;           | assign is_pair_range = addr_q[15:11] == 5'b00100;
pair_range_low_half    | rtl/top/msa_reg_core.sv | assign is_pair_range = addr_q[15:10] == 6'b001001;           | assign is_pair_range = addr_q[15:9] == 7'b0010010;
pair_odd_addresses     | rtl/top/msa_reg_core.sv | is_pair_range & !addr_q[0] & !write_q                         | is_pair_range & !write_q
pair_odd_inverted      | rtl/top/msa_reg_core.sv | is_pair_range & !addr_q[0] & !write_q                         | is_pair_range & addr_q[0] & !write_q
pair_bit_1             | rtl/top/msa_reg_core.sv | is_pair_range & !addr_q[0] & !write_q                         | is_pair_range & !addr_q[1] & !write_q
pair_writes            | rtl/top/msa_reg_core.sv | is_pair_range & !addr_q[0] & !write_q                         | is_pair_range & !addr_q[0]
odd_valid_never        | rtl/top/msa_reg_core.sv | op_valid[odd_bank] <= 1'b1;                                   | op_valid[odd_bank] <= 1'b0;
odd_valid_every_access | rtl/top/msa_reg_core.sv | if (pair_read)                                                | if (1'b1)
odd_bank_even          | rtl/top/msa_reg_core.sv | assign odd_bank     = {session[2:1], 1'b1};                   | assign odd_bank     = {session[2:1], 1'b0};
odd_bank_far           | rtl/top/msa_reg_core.sv | assign odd_bank     = {session[2:1], 1'b1};                   | assign odd_bank     = {!session[2], session[1], 1'b1};
upper_from_even        | rtl/top/msa_reg_core.sv | op_rdata[odd_bank][15:0]                                      | op_rdata[bank][15:0]
upper_high_half        | rtl/top/msa_reg_core.sv | op_rdata[odd_bank][15:0]                                      | op_rdata[odd_bank][31:16]
upper_fifteen_bits     | rtl/top/msa_reg_core.sv | op_rdata[odd_bank][15:0]                                      | op_rdata[odd_bank][14:0]
upper_every_read       | rtl/top/msa_reg_core.sv | pair_read ? op_rdata[odd_bank][15:0] : 16'b0                  | 1'b1 ? op_rdata[odd_bank][15:0] : 16'b0
pair_no_clear          | rtl/top/msa_reg_core.sv | op_clear    = is_drops                                        | op_clear    = is_drops; //
clear_pairs_only       | rtl/top/msa_reg_core.sv | op_clear    = is_drops                                        | op_clear    = 1'b0
pair_no_bank_access    | rtl/top/msa_reg_core.sv | (is_drops & !write_q)                                         | (is_drops & !write_q); //
bank_access_range      | rtl/top/msa_reg_core.sv | (is_drops & !write_q)                                         | (is_drops & !write_q) | is_pair_range; //

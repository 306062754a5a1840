keep_greater        | rtl/top/msa_bank.sv     | current.credit <= {op_burst, 4'b0}          | current.credit > {op_burst, 4'b0}
keep_at_least       | rtl/top/msa_bank.sv     | current.credit <= {op_burst, 4'b0}          | current.credit >= {op_burst, 4'b0}
keep_no_shift       | rtl/top/msa_bank.sv     | current.credit <= {op_burst, 4'b0}          | current.credit <= {4'b0, op_burst}
keep_short_shift    | rtl/top/msa_bank.sv     | current.credit <= {op_burst, 4'b0}          | current.credit <= {1'b0, op_burst, 3'b0}
keep_old_burst      | rtl/top/msa_bank.sv     | current.credit <= {op_burst, 4'b0}          | current.credit <= {current.burst, 4'b0}
keep_any_write      | rtl/top/msa_bank.sv     | op_keep & (current.credit                   | 1'b1 & (current.credit
keep_term_dropped   | rtl/top/msa_bank.sv     | (dec_reg & op_write & !keep_credit)         | (dec_reg & op_write)
keep_term_inverted  | rtl/top/msa_bank.sv     | (dec_reg & op_write & !keep_credit)         | (dec_reg & op_write & keep_credit)
keep_on_reads       | rtl/top/msa_bank.sv     | (dec_reg & op_write & !keep_credit)         | (dec_reg & !keep_credit)
op_keep_zero        | rtl/top/msa_reg_core.sv | assign op_keep     = wdata_q[15];           | assign op_keep     = 1'b0;
op_keep_one         | rtl/top/msa_reg_core.sv | assign op_keep     = wdata_q[15];           | assign op_keep     = 1'b1;
op_keep_bit_14      | rtl/top/msa_reg_core.sv | assign op_keep     = wdata_q[15];           | assign op_keep     = wdata_q[14];
op_keep_bit_16      | rtl/top/msa_reg_core.sv | assign op_keep     = wdata_q[15];           | assign op_keep     = wdata_q[16];
op_keep_write_only  | rtl/top/msa_reg_core.sv | assign op_keep     = wdata_q[15];           | assign op_keep     = wdata_q[15] & !write_q;

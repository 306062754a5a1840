keep_below_only     | rtl/top/msa_bank.sv     | current.credit <= {op_burst, 4'b0}          | current.credit < {op_burst, 4'b0}

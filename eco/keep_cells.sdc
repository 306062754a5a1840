# The old credit comes late, at the end of the debit loop, so its way to the
# output is kept to one fast gate. The rest has time to spare.
set_max_delay 500 -from [all_inputs] -to [all_outputs]
set_max_delay 25 -from [get_ports credit_d*] -to [get_ports credit_keep_d*]
set_load 2.0 [all_outputs]

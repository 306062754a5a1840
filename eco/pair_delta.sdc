# A new gate drives few loads, since it may stand far from them: a spare is
# small, and buffers are spares too. Hold buffers are kept for hold repair.
set_dont_use HB*
set_max_fanout 6 [current_design]
set_load 2.0 [all_outputs]

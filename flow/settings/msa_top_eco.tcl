# KEEP ECO REPAIR
# At the crosstalk bounds, as the layout stage after detailed routing repairs.
set keep_setup_margin  20              ;# ps
set keep_hold_margin   15              ;# ps

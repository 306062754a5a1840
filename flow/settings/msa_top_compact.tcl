# COMPACT DERIVATIVE
# The 1.2 top around the compact slice. The die follows from the 1.2 rules
# (1.2:1, or the spine that the top's cells need at 50%); the numbers below
# are those that follow the slice's outline.

# SPARE CELLS
# The 1.4 spare plan: the mix, counts, islands and tie cells of the 900 MHz
# top. That file also holds the 1.2 die width, which the derivative does not keep.
source [regsub {_compact\.tcl$} [info script] _900.tcl]   ;# flow/settings/msa_top_900.tcl
unset die_width

# FLOORPLAN
# The strips hold only the lane port buffers, about 90 um2 on each side.
# 4.9 um instead of 6 gives the die 2.6 um of width back and still leaves the
# slices' pin edges the 6 um of clearance from the core edge.
set port_strip         4.9

# GRID
# Both M7 pairs of each rail within 1.8 um of the slice's centre line
# (38.664 um from its origin), and the other M7 pairs of the slice 3 um clear
# of them, as on the 1.2 slice.
set slice_strap_m7_centre {0.544 0.656 2.4 36.864 2}
set slice_strap_m7     {0.544 0.656 10.8 0.264}

# SPARE CELLS
# The four cover islands keep their places beside the spine's centre line,
# 18.5 um west and east of it, scaled in height.
set spare_groups {
  {bank0 {g_bank[0].u_bank.} 4 bank}
  {bank1 {g_bank[1].u_bank.} 4 bank}
  {bank2 {g_bank[2].u_bank.} 4 bank}
  {bank3 {g_bank[3].u_bank.} 4 bank}
  {bank4 {g_bank[4].u_bank.} 4 bank}
  {bank5 {g_bank[5].u_bank.} 4 bank}
  {bank6 {g_bank[6].u_bank.} 4 bank}
  {bank7 {g_bank[7].u_bank.} 4 bank}
  {core {u_reg_core.addr_q u_reg_core.write_q u_reg_core.state u_reg_core.op_valid u_reg_core.rdata u_reg_core.ack_level} 3 core}
  {cover0 {99.9 33.5} 1 cover}
  {cover1 {136.9 33.5} 1 cover}
  {cover2 {99.9 162.8} 1 cover}
  {cover3 {136.9 162.8} 1 cover}
}

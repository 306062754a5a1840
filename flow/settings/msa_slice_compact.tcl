# COMPACT DERIVATIVE
# The 1.2 slice at lane FIFO depth 12. Its floorplan is sized by the 1.2
# rules (52% and the least core height that two RAM rows and the band between
# them allow), so only the spares' places follow the smaller outline here.

# SPARE CELLS
# The 1.4 spare plan: the mix, counts and tie cells of the 900 MHz slice.
source [regsub {_compact\.tcl$} [info script] _900.tcl]   ;# flow/settings/msa_slice_900.tcl

# The eight islands keep their places within the outline: the 1.4 points
# (on the 82.944 x 95.040 um slice) scaled to the derivative's die.
set spare_groups {
  {cover0 {9.7 22.7} 1 cover}
  {cover1 {29.0 22.7} 1 cover}
  {cover2 {48.3 22.7} 1 cover}
  {cover3 {67.7 22.7} 1 cover}
  {cover4 {9.7 68.1} 1 cover}
  {cover5 {29.0 68.1} 1 cover}
  {cover6 {48.3 68.1} 1 cover}
  {cover7 {67.7 68.1} 1 cover}
}

# MACROS
# The lane FIFOs take 40% less area at depth 12, so their column narrows. The
# shares put each regfile under two M5 strap pairs of each supply, as the 1.2
# slice's regfiles are after the step under the straps at the clock tree stage,
# with their pin edges half an M5 pitch off the tracks, and the RAM pair's pins
# as far off them as on the 1.2 slice. At 0.36 the regfile pins fell 0.042 um
# off the tracks and the router left 632 M4 spacing faults there; at 0.37 they
# had one VDD strap pair, and the slice's drop read 0.668% at a regfile.
set slice_column_shares {0.312 0.304 0.384}

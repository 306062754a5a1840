# CLOCK TREE
# As at the top, the chains are taken again down the tree once it stands, and
# hold is repaired only at the ends that miss.
set scan_order_by_tree 1

# REPAIR AFTER THE TREE
set hold_pad_met_ends  0

# SPARE CELLS
# About 2% of the slice's cells, in eight islands of the general mix on a
# grid over the core (flow/spares.tcl).
set spare_tie_loads 24
# The spare flops stay on the clock of the nearest register. On the free clock
# the tree moved the memory clock buffers, and the drop read 0.715% at one of
# them against the 0.6% limit.
set spare_free_clock 0
set spare_recipes {
  cover {
    AO22x1_ASAP7_75t_L 4 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3 AOI22x1_ASAP7_75t_L 3
    INVx2_ASAP7_75t_L 3 AOI21x1_ASAP7_75t_L 2 OAI21x1_ASAP7_75t_L 2 OAI22x1_ASAP7_75t_L 2
    AO21x1_ASAP7_75t_L 2 OA22x2_ASAP7_75t_L 2 HB1xp67_ASAP7_75t_L 2 AOI211x1_ASAP7_75t_L 1
    OAI211xp5_ASAP7_75t_L 1 AO221x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 OA211x2_ASAP7_75t_L 1
    BUFx4_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1
  }
}
set spare_groups {
  {cover0 {10.4 23.8} 1 cover}
  {cover1 {31.1 23.8} 1 cover}
  {cover2 {51.8 23.8} 1 cover}
  {cover3 {72.6 23.8} 1 cover}
  {cover4 {10.4 71.3} 1 cover}
  {cover5 {31.1 71.3} 1 cover}
  {cover6 {51.8 71.3} 1 cover}
  {cover7 {72.6 71.3} 1 cover}
}

# CLOCK TREE
# As at the top, the chains are taken again down the tree once it stands, and
# hold is repaired only at the ends that miss.
set scan_order_by_tree 1

# REPAIR AFTER THE TREE
set hold_pad_met_ends  0

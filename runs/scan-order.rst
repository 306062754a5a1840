Scan order down the clock tree at the top
=========================================

The top's eight scan chains were stitched by location after the first global
placement, in wedges around the scan pins. On the release 1.0 layout, 4,455
of the 6,470 hold buffers of the clock tree and global route stages sat on
Q to SI wires. A buffer counts as such when the first cell that it drives,
past other hold buffers, takes the wire on its SI pin.

Cause
-----

With the chains stitched by place, 672 to 857 of the about 1,000 flops of
each chain hang on another clock leaf than the flop before them, and 393 to
637 of those steps share no more of the tree than the levels above the
clock gates. A hold check between two such branches loses the 5% derates of
their own parts of the tree, which CRPR does not give back. One of the ends
that missed before the repair, at the slow corner::

  g_bank[3].u_bank.dec_entry[63] QN -> g_bank[2].u_bank.res_payload[30] SI
  launch clock (early) 369.0 ps, through g_bank[3].u_bank.u_merge_gate
  capture clock (late) 440.8 ps, through g_bank[2].u_bank.u_result_gate
  CRPR 23.9 ps, hold time 18.4 ps, uncertainty 10.0 ps
  slack -21.1 ps

The two leaves differ by 6 ps in their mean arrival, so a first attempt
that took the leaves in bands of 15 ps of arrival, latest first, still left
502 Q to SI ends below the 15 ps margin before the tree stage's repair.

Change
------

The chains keep their flops and their balance, and are ordered again once
the tree stands (flow/scan_order.tcl, called from the clock tree stage of
the top). Each chain segment is visited depth first down the clock tree,
and at each branch point the branch with the nearest flop comes first, so
that neighbours share the tree down to their last buffers wherever the
chain's flops allow. The lockup latch stays ahead of the reg_clk segment of
chain 7, takes the clock net of the new last core flop and moves beside it,
and no segment ends on a synchronizer's first stage. The slice keeps its
order by location. From the clock tree log::

  scan order: chain 0, 1003 cells, leaf changes 857 to 91, of which over four levels from the leaf 637 to 11
  scan order: chain 5, 1003 cells, leaf changes 677 to 217, of which over four levels from the leaf 533 to 24
  scan order: chain 7, 1004 cells, leaf changes 672 to 121, of which over four levels from the leaf 428 to 14

Trials
------

All trials ran the top from the floorplan to global route on four threads,
placement seed 1, with the release 1.0 slice views. T0 is the release 1.0
flow and reproduces its top (51,017 own cells). The columns give the hold
buffers of the clock tree stage plus those of global route, the Q to SI
share of them, the design repair buffers at global route, own cells and
logic area at global route, and the worst slacks there.

====  =====================================  =============  ======  =======  ======  ========  =======  ======
run   settings                               hold buffers   Q-SI    repair   cells   area um2  WNS ps   hold ps
====  =====================================  =============  ======  =======  ======  ========  =======  ======
T0    release 1.0                            2,320 + 4,150  4,455   7,023    51,017  6,542.8   +100.6   +15.5
T1    hold padding at missed ends only       2,143 + 1,007  2,484   7,031    47,655  6,355.6   +114.6   +14.9
T2    scan order down the tree               777 + 1,493    208     6,616    46,173  6,263.1   +101.0   +15.1
T3    T1 and T2                              601 + 268      170     6,615    44,657  6,179.2   +92.8    +15.0
T4    T3, no crosstalk cures by length       601 + 189      167     2        38,492  5,677.7   +85.7    +15.0
T5    T4, setup margin 100 ps                533 + 171      126     0        38,379  5,670.0   +114.9   +15.0
====  =====================================  =============  ======  =======  ======  ========  =======  ======

T5 is the 1.1 flow through global route. The order alone takes the Q to SI
hold buffers from 4,455 to 208, and with padding at missed ends only to 126.
The tree stage's design repair buffers 75 nets (95 buffers) more in T2 to T5
than in T0, for scan wires that the new order made longer. Overflow after
the repair stayed at 4 to 7 gcell edges with no edge short of tracks.

The scan shift check on the final netlists passes through all eight chains
(2,431 to 2,436 flops, as before), and the routed top is now also held to
the scan rules of the floorplan check, which had to follow inverter pairs
that the repair put on two scan wires.

Not checked
-----------

- Placement seeds other than 1.
- The slice's chains were not ordered again, since the slice layout was not
  the target of this change.
- The remaining 394 hold buffers whose first load is a plain gate were not
  traced. Before the repair, 423 of the ends below the margin were register
  file write data pins (50 ps of hold), so most of them are likely there.

Slice placement
===============

The first slice netlist (11,125 cells, 1,590 um2 of cells, 2,863 flops) was
floorplanned at 52% and placed through repair and detailed placement. Timing
is read at SS with the func constraints, which carry the 5% derates and
35 ps of setup uncertainty, on placement estimates with ideal clocks.

Floorplan
---------

The core is sized from the synthesized cell area, the growth from the scan
flop swap and five hold buffers on each macro data input::

  floorplan: cells 1590.4 um2, scan growth 208.7, hold allowance 166.2 (456 macro inputs), sized 1965.3
  floorplan: macros and halos 3797.0 um2, die 82.944 x 95.040 um, core 81.216 x 92.880 um, utilization 52.5%
  floorplan: logic channels 12.64 9.83 12.63 um

From west to east the slice holds the lane FIFOs, the two counter register
files with pins east, the issue and counter channel, the four descriptor
RAMs in back-to-back pairs with pins west and east, and the decide, copy and
configuration logic up to the east edge. The macros sit flush with the north
and south core edges, so no short rows are left above or below them.

We made the core 1.15 times taller than wide. The RAM rows need 84 um of
height in any case, and the taller slice brings the top die to 1.20:1 with
the spine that the top's cells need (see the top record).

Results
-------

======================  ==========  ==========  ==========
run                     WNS (ps)    TNS (ps)    hold (ps)
======================  ==========  ==========  ==========
place-slice-1           +78.3       0           -13.1
place-slice-2           +78.4       0           +6.9
place-slice-3           +120.6      0           +5.2
======================  ==========  ==========  ==========

The second run added a buffer on every switching port, which sign-off asks
for. The third counted five hold buffers per macro input instead of two and
made the core taller, which widened the channels by about a micron each.

The worst paths of place-slice-3 are port paths and the lane counters::

  rst_n$_DFF_P_ -> rebuffer2988 -> rebuffer2993 -> _11493_ (NOR2xp33) -> rebuffer2181 -> output3908 -> lane1_ready   +120.6
  u_counters.sent_count[2] -> ... -> u_counters.sent_count[31]                                                      +130.4

The floorplan check passes at 52.4% placed utilization, and the early
sign-off run passes its tap rule on the placed DEF.

A trial global route of place-slice-3, outside the flow's stages, ended with
no overflow at 21.4% of the M2 to M6 tracks (its first pass was short on
2,338 gcell edges), and setup on its wire estimates read +122.3 ps. The overflow column of the run table is the global
placer's density overflow at its end.

Not checked
-----------

Hold is read with ideal clocks and means little before the clock tree.
Routing, extraction and the FF corner were not run.

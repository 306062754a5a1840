First placed run of the compact derivative
==========================================

The derivative is the 1.2 design with ``LANE_FIFO_DEPTH`` at 12
(``eco/compact.patch``), laid out with ``make compact-place`` in
``build/compact``; the figures below are those of the placement at commit
f41934f, with the floorplan decisions of the earlier tries listed further
down. Synthesis at 1.25 ns gave the slice
8,194 standard cells and 1,176.6 um2 against 11,119 and 1,590.4 um2 at depth
20, and the top 29,505 cells. The floorplan scripts sized both levels by the
1.2 rules, with the settings in ``flow/settings/*_compact.tcl``.

Outline
-------

==========================  ==========================  ============================  ==========================
part                        1.2                         plan for 1.5                  this run
==========================  ==========================  ============================  ==========================
slice die                   82.944 x 95.040 um, 7,883   about 78 x 90.7 um, <= 7,300  77.328 x 90.720 um, 7,015.2
slice core                  81.216 x 92.880 um                                        75.600 x 88.560 um
slice utilization, sized    52.5%                       52%                           51.6%
slice utilization, placed   52.4%                                                     50.0% (band 48% to 62%)
top die                     247.104 x 205.200 um        236 to 238 x 196.6 um,        236.736 x 196.560 um,
                            50,706 um2                  <= 46,800 um2                 46,532.8 um2 (1.20:1)
top core                    245.376 x 200.880 um                                      235.008 x 192.240 um
spine width                 62.640 um                                                 66.096 um (65.699 needed)
spine rows, own cells       56.2% (57.0% with taps)     55% to 60%                    56.4%
spine rows, with spares                                                               58.3% (59.1% with taps)
==========================  ==========================  ============================  ==========================

The slice sits at its least core height (two RAM rows with halos and the
2.16 um band, 88.32 um, on the 2.16 um die step). The top's width follows
from 1.2:1 and from the spine that its 5,172 um2 of sized cells need at 50%.
The spine figures come from ``scripts/spine_utilization.py`` on
``3_place.def``: standard-cell area over the rows between the slice columns,
which are cut around the banks. The 1.2 figure is that of the routed 1.1 top's
placement, whose spine holds the same cells less the KEEP logic.

Decisions at the floorplan
--------------------------

- Pins. The 1.2 pin placement alone changed the order of 252 slice pins
  (frozen check on ``3_place.def``), since its trial placement follows the
  netlist. Giving each pin group the 1.2 order with
  ``set_io_pin_constraint -group -order`` kept the order but packed each
  group at the least pitch, the slice's 196 lane pins into 22 um. Each pin
  now takes its 1.2 place scaled by the ratio of the edge lengths, on the
  nearest track at least two tracks past the pin before it
  (``flow/pin_order.tcl``): the top's west and east pins span 3.948 to
  192.636 um against 4.140 to 201.036 um, the slice's lane pins 1.836 to
  88.956 um against 1.932 to 93.132 um, at a least pitch of 0.096 um as in
  1.2. The frozen check of ports and pin order passes at both levels.
- Port strips. At 6 um the top would be 238.9 um wide, 47,043 um2. The strips
  hold only the lane port buffers, so they narrow to 4.9 um. At 4.0 um the
  floorplan check refused the slices' pin edges within 6 um of the core
  edge.
- Regfile column. With the 1.2 share of 0.36 the router left 632 M4 spacing
  faults at the regfiles' pin edges, which fell 0.042 um off the M5 tracks.
  At 0.37 they routed clean but sat under one VDD strap pair, and the slice's
  drop read 0.668% at a regfile in sign-off. The shares 0.312, 0.304 and
  0.384 put each regfile under two pairs of each supply, with its pins half a
  pitch off the tracks as on the 1.2 slice.
- The slice straps of the top's grid were set for the new slice width
  (``flow/settings/msa_top_compact.tcl``). The M9 straps keep the 1.2 offset
  from the die's west edge: moved to keep their 1.2 place against the
  slices' centre line, they left a VDD strap 0.04 um wide at the west core
  edge. The bump map has 40 bumps of each rail on a 23.67 x 24.57 um
  checkerboard, 580 VDD and 480 VSS feed points, and
  ``make compact-check-bump-sites`` agrees with the sign-off configuration.

Global route
------------

========================================  ========================  =================================
level                                     after repair, this run    1.2 (routed 1.1 top and slice)
========================================  ========================  =================================
slice                                     24 tracks on 21 edges     4 tracks on 4 edges
top                                       24 tracks on 24 edges     6 tracks on 6 edges
========================================  ========================  =================================

The remaining overflow is one track over capacity at each edge. With the
pins clustered by group it had been 1 and 8 edges; spread along the edges
as in 1.2, the lane wires fan out over more of the slice. At the top the
edges lie in the spine beside the banks (``doc/images/msa_top_compact_congestion.png``,
written by ``make compact-pictures`` with ``scripts/congestion_picture.py``,
each overflowing edge a red square). Detailed routing closed with no
violation at both levels.

Timing after placement
----------------------

At SS with scan flops, clock gates, 5% OCV and 35 ps of uncertainty in, and
ideal clocks:

=======  ===========  =========  ===================================================
level    setup        hold       worst setup path
=======  ===========  =========  ===================================================
slice    -13.1 ps     +4.9 ps    ``u_copy.count[2]`` to ``u_copy.entry[0][32]``
top      +148.5 ps    +28.7 ps   ``g_bank[3].u_bank.dec_forward[1]`` to ``res_entry[77]``
=======  ===========  =========  ===================================================

The top's worst path is the KEEP compare in the bank, a chain of full
adders into the result register. The 1.1 top placed at +126.8 ps; the 1.2
top gained this logic by ECO on the routed 1.1 top, so it has no placed
figure. In the slice one path of the copy buffer misses by 13.1 ps with
ideal clocks, which the repair after the tree takes up (+79.1 ps at the
end of the layout). With that one end nearly met, detailed routing was
started.

Not checked at this stage: the hold figure at the fast corner, which the
flow reads only from the clock tree on.

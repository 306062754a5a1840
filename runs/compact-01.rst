First placed run of the compact derivative
==========================================

The derivative is the 1.2 design with ``LANE_FIFO_DEPTH`` at 12
(``eco/compact.patch``), laid out with ``make compact-place`` in
``build/compact`` from commit 6d5688e. Synthesis at 1.25 ns gave the slice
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
slice utilization, placed   52.4%                                                     50.6% (band 48% to 62%)
top die                     247.104 x 205.200 um        236 to 238 x 196.6 um,        236.736 x 196.560 um,
                            50,706 um2                  <= 46,800 um2                 46,532.8 um2 (1.20:1)
top core                    245.376 x 200.880 um                                      235.008 x 192.240 um
spine width                 62.640 um                                                 66.096 um (65.699 needed)
spine rows, own cells       56.2% (57.0% with taps)     55% to 60%                    56.3%
spine rows, with spares                                                               58.2% (59.0% with taps)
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

- Pin order. The 1.2 pin placement alone changed the order of 252 slice
  pins (frozen check on ``3_place.def``), since its trial placement follows
  the netlist. ``flow/pin_order.tcl`` now gives each pin group the order of
  the 1.2 layout with ``set_io_pin_constraint -group -order``, split at the
  clock pin where it lay amid the group. The frozen check of ports and pin
  order then passed at both levels.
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
- The top's M9 straps and the slice straps of its grid were set for the new
  slice width (``flow/settings/msa_top_compact.tcl``). The bump map has 40
  bumps of each rail on a 23.67 x 24.57 um checkerboard, 540 feed points
  each, and ``make compact-check-bump-sites`` agrees with the sign-off
  configuration.

Global route
------------

========================================  ========================  =================================
level                                     after repair, this run    1.2 (routed 1.1 top and slice)
========================================  ========================  =================================
slice                                     1 track on 1 edge         4 tracks on 4 edges
top                                       8 tracks on 8 edges       6 tracks on 6 edges
========================================  ========================  =================================

The top's remaining overflow is one track over a capacity of 7 at a few
gcells of the spine west of the banks (``doc/images/msa_top_compact_congestion.png``,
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
slice    +146.4 ps    +4.8 ps    ``u_copy.entry[0][58]`` to port ``copy_data[58]``
top      +81.5 ps     +29.3 ps   ``g_bank[4].u_bank.res_entry[2]`` to ``res_entry[80]``
=======  ===========  =========  ===================================================

The top's worst path is the KEEP compare in the bank, a chain of full
adders from the result register back into it (1,076 ps of arrival). The 1.1
top placed at +126.8 ps; the 1.2 top gained this logic by ECO on the routed
1.1 top, so it has no placed figure. No class misses, so detailed routing
was started.

Not checked at this stage: the hold figure at the fast corner, which the
flow reads only from the clock tree on.

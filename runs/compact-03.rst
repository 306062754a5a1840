Compact derivative with the 1.2 pins at the new edge lengths
============================================================

Run compact-02 met every target, but its pins did not follow the 1.2
placement: each pin group was packed at the least pitch in its 1.2 order,
the slice's 196 lane pins into 22 um of its 90.72 um west edge. This run
places every pin at its 1.2 place scaled by the ratio of the edge lengths
(commit f41934f), and keeps the 1.2 offset of the top's M9 straps, whose
offset against the slices' centre line had left a VDD strap 0.04 um wide at
the west core edge (commit ce0acc4). Both levels were laid out again with
``make compact-finish-slice compact-views-slice compact-finish-top``, signed
off with ``--record`` (``runs/signoff.csv``), and checked with every project
check (``make compact-check-NAME``).

Pins
----

==============  ======  ======================  ======================
edge            pins    1.2 span, um            this run, um
==============  ======  ======================  ======================
top west, east  392     4.140 to 201.036        3.948 to 192.636
top north       104     93.516 to 146.124       89.580 to 139.980
top south       264     105.324 to 146.412      100.908 to 140.652
slice west      196     1.932 to 93.132         1.836 to 88.956
slice east      226     16.140 to 70.956        15.420 to 67.836
==============  ======  ======================  ======================

The least pitch is 0.096 um on every edge, as in 1.2, and ``core_clk`` sits
at 118.380 um on the top's north edge and at the middle of the slice's east
edge. The frozen check of ports and pin order passes at both levels.

Results
-------

================================  ======================  ======================
figure                            run compact-02          this run
================================  ======================  ======================
setup at SS, slice and top        +83.6, +63.8 ps         +86.6, +143.9 ps
hold, slice and top (FF)          +11.7, +15.4 ps         +11.8, +14.4 ps
flat setup SS, hold FF            +60.0, +15.4 ps         +148.7, +14.5 ps
crosstalk bound, setup and hold   +33.4, +11.4 ps         +35.3, +12.5 ps
core_clk skew, SS and FF          60.4, 34.4 ps           56.5, 39.3 ps
IR drop slice, VDD and VSS        0.516%                  0.516%, 0.514%
IR drop top, VDD and VSS          1.535%                  1.508%, 1.572%
idle against full load            9.8%                    9.9%: 2.52 / 25.57 mW
global route overflow, repaired   1 and 8 edges           21 and 24 edges
hold buffers, slice (tree, GR,    108, 22, 3              119, 51, 1
ECO at the bounds)
hold buffers, top                 383, 130, 381           483, 185, 205
================================  ======================  ======================

With the lane pins spread along the edges the placer no longer pulls the
port logic into a cluster, and the top's worst setup path moved off the
lane ports: the KEEP compare in the banks sets it now at +143.9 ps, and at
the crosstalk bound at +35.3 ps. The top's worst drop is at bank 1, 11.0 mV
on VSS with 480 feed points (580 on VDD). Detailed routing left no violation
at either level.

Sign-off and checks
-------------------

::

  SIGNOFF PASS msa_slice_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS msa_top_compact: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable in a run that writes the rows. Every
project check passed: SLVT count (0 of 9,884 and 0 of 41,183 instances),
scan shift through all eight chains at both levels, four-state reset,
floorplan and scan rules on the placed and routed layouts, the spare record
(328 spares in the slice, 1,830 at the top, 0 faults), bump sites, the bad
inputs of these checks, and the lane FIFO fill check at depth 12.
``make compact-handoff-views`` wrote 38 files to ``build/handoff/compact``
in 234 s.

The top's sign-off run took 20.0 minutes, with 8.9 GB in its largest
process.

First routed run of the compact derivative
==========================================

The layouts of run compact-01, with each pin group packed in its 1.2 order
(the first pin placement of that run), were routed and finished with
``make compact-finish-slice compact-views-slice compact-finish-top`` at
commit 6d5688e, signed off with ``signoff run signoff/msa_slice_compact.toml``
and ``signoff run signoff/msa_top_compact.toml``, and checked with the
project's checks (``make compact-check-NAME``). Both levels met every
target in this first routed run, so no closure step beyond the flow's own
was needed.

Closure in the flow
-------------------

The derivative runs the stages that closed 1.1 and 1.3, unchanged:

- The scan chains are taken again down the clock tree at both levels. At the
  top the leaf changes along the chains fell from 681 to 881 per chain to 101
  to 154, at the slice from 91 to 182 to 15 to 26.
- Hold is repaired only at the ends that miss: 108 and 22 hold buffers at
  the slice's tree and global route, 383 and 130 at the top's.
- The last repair works at the crosstalk bounds on sign-off's own extraction
  of ``5_2_route`` (coupling doubled at SS, removed at FF). It resized two
  cells and added 3 hold buffers in the slice, and added 381 hold buffers at
  the top, where 376 ends were under the 15 ps hold margin at FF without
  coupling.

IR drop, skew and the crosstalk bound
-------------------------------------

================================  ===================  ===================  ======================
figure                            1.2 (release-07)     this run             limit
================================  ===================  ===================  ======================
IR drop slice, VDD worst          0.50%                0.516% (3.61 mV)     0.6%
IR drop top, worst rail           1.10%                1.535%               1.9%
core_clk skew, SS and FF          66.0, 41.6 ps        60.4, 34.4 ps        100 ps
crosstalk bound, setup SS x2      +17.4 ps             +33.4 ps             0 ps
crosstalk bound, hold FF x0       +3.4 ps              +11.4 ps             0 ps
flat setup SS and hold FF         +111.0, +13.2 ps     +60.0, +15.4 ps      0 ps
setup slack SS, slice and top     +110.2, +111.0 ps    +83.6, +63.8 ps      0 ps
hold slack FF, slice and top      +14.8, +13.2 ps      +11.7, +15.4 ps      0 ps
idle against full load            8.1%                 9.8%                 15%
================================  ===================  ===================  ======================

The 1.2 column of the crosstalk bound, flat timing, skew and power ratio is
from release-05, as the 1.2 top has not changed since.

- The slice's grid has 17 M6 supply straps of each rail over its 90.72 um
  height against 18 in 1.2. Its drop stays near that of 1.2 because the cell
  density does not rise. In the slice's first sign-off the drop read 0.668%
  (VDD) and 0.634% (VSS) at a regfile that sat under one VDD strap pair; the
  floorplan now places each regfile under two pairs (run compact-01), and the
  drop fell to 0.516%.
- The top's drop rose from 1.10% to 1.535%. The banks keep their place at
  the clock tree stage now (the step under the straps stops a site short of
  the halo), and the bump map has 40 bumps of each rail over a die 8% smaller.
  It is within the 1.9% share of the top.
- The slices' insertion delay at SS is 422.6 to 469.1 ps to their registers,
  and the top's registers sit at 408.8 to 461.3 ps, so the H to the slice
  clock pins was balanced against the new slices by the tree stage without a
  change of settings.
- Setup at the top is the KEEP compare in bank 4, from ``res_entry[2]`` back
  into ``res_entry[80]``; at the bound it keeps +33.4 ps.

Project checks
--------------

Every check passed: SLVT count of both final netlists (0), scan shift through
all eight chains at both levels, four-state reset of the final netlists,
floorplan and scan rules on the placed and routed layouts of both levels,
the spare record (1,830 spares at the top, 328 in each slice, as inserted),
bump sites against the sign-off configuration and the bad inputs of these
checks. The power ratio is 2.4526 mW idle against 25.0557 mW at full load.

Sign-off
--------

Both levels passed every check of the sign-off command but ``record``, which
had no rows for the new levels yet, and ``levels`` at the top, which reads
the slice's verdict. The rows were written in run compact-03, after the pins
and the M9 straps changed.

The mutant survivors of the top's run are the seven known ones of the 1.2
bench (run mut-top-02), at the same places in the derivative's sources.

900 MHz base with spare cells: first routed run
===============================================

Both levels of the 900 MHz grade were built again from the 1.2 sources with
the spare islands of the first spare plan (commit 7eaee26): eight bank islands
of 135 cells in four parts each, the register core in two islands of 226
cells (twice the first, unbuffered mapping of the ``DROPS_PAIR`` delta) and
six coverage islands of 35 at the top, eight coverage islands of 35 in the
slice. Spare flops took the clock net of the nearest register, behind its
clock gate where it had one. Then ``signoff run`` on ``msa_slice_900`` and
``msa_top_900``.

The insertion log and the spare check::

  slice  spares: 280 spare cells and 48 tie cells
  top    spares: 1430 spare cells and 250 tie cells
  check-spares: 1680 spares recorded, 1680 in build/grade900/msa_top/layout/6_final.def, 0 faults

Result
------

The slice passed sign-off. The top failed two checks::

  SIGNOFF PASS msa_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL msa_top_900 (not signed off): 29 passed; failed: equiv, record; ...
  ERROR equiv   registers: 23 of 8060 registers' next states are undecided: spare_bank0_2_32, ...
  FAIL  record  cell_area_um2: 5923.4, recorded as 5713 (within 114)

The record check failed as expected, since the spares add area. The
equivalence check left undecided the next state of every spare flop at the
top that hangs on a gated clock (23 of 24). The one on the free ``reg_clk``
tree passed, and so did all eight spare flops of the slice. Two trials on
copies of the routed top, each with ``--only equiv``, split the cause: with
the spare flops taken off the chains (scan input tied, output open) the check
passed, and with them on the chains but moved to a free ``core_clk`` leaf it
passed too. The next run record gives the fix.

Figures against 1.3
-------------------

=====================================  ================  ================
figure                                 1.3 (release-05)  first spares run
=====================================  ================  ================
slice setup SS, hold FF                +46.5, +11.5 ps   +42.8, +10.4 ps
slice IR drop, worst rail              0.565%            0.565%
slice cells (spares and ties)          14,399            12,979 (328)
slice standard-cell area               2,009.5 um2       1,981.7 um2
slice placed utilization               51.8%             52.7%
top setup SS, hold FF                  +54.1, +13.2 ps   +68.7, +14.8 ps
top IR drop, worst rail                1.22%             1.22%
top own cells (spares and ties)        38,943            40,610 (1,680)
top standard-cell area                 5,713.0 um2       5,923.4 um2
top placed utilization (spine)         40.7%             42.0%
standard-cell power, full load         240.77 mW         240.97 mW
=====================================  ================  ================

The slice's IR drop, 0.565% against 0.6%, did not move. The spine's placed
utilization rose 1.3 points, as the plan expected. The slice came out with
1,420 fewer cells although it gained 328 spares: the repair after the tree
took out about 1,200 inverters that it had added in 1.3 (4,521 inverters
before the tree and 3,312 after it, against 4,497 and 5,126 in 1.3). That
was not traced further, since every check passed on it.

Not checked in this run: the project's own checks (flat timing, crosstalk
bound, skew, scan shift, power ratio), which came after the closure steps.

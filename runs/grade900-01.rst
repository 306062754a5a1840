900 MHz grade: first placed and routed runs
===========================================

The 900 MHz grade is the 1.2 design laid out afresh at 1.111 ns. This run
took both levels through the 1.2 flow unchanged but for the grade's
constraints (``core_clk`` 1.111 ns, pipe lanes 555.5 ps, enqueue ports
444.4 ps, slice lanes 631 ps and spine ports 665 ps), with scan, clock
gates, 5% OCV and 35 ps of setup uncertainty in. Synthesis, placement and
repair all aimed at the new period::

  make grade900-finish-slice grade900-views-slice
  make grade900-finish-top
  signoff run signoff/msa_slice_900.toml --record
  signoff run signoff/msa_top_900.toml --record
  make -j2 grade900-bound-paths grade900-check-crosstalk grade900-check-flat-timing

The first top took its die width from its own cells (247.968 um, one step
wider than 1.2) and the placer chose its own pins, and the frozen check of
``msa_top_900`` failed on 1,023 pins and the outline. The grade's top now
holds the 1.2 die width and copies every signal pin of the routed 1.2 top
(layer, shape and place) from its DEF; the figures below are of that layout,
whose pins equal the 1.2 top's, supplies included.

Figures
-------

==================================  ===============  ===============
figure                              msa_slice_900    msa_top_900
==================================  ===============  ===============
sign-off verdict                    PASS, 28 passed  PASS, 30 passed
setup slack, SS, func               +24.0 ps         +39.5 ps
hold slack, FF                      +14.8 ps         +14.3 ps
IR drop                             0.565%           1.22%
placed cells                        14,628           38,121 own
standard-cell area                  2,022.9 um2      5,641.7 um2
==================================  ===============  ===============

The slice's IR drop, 0.50% at 800 MHz, scaled to 0.565% against the 0.6%
limit, as the plan foresaw, so the slice grid stays as it is.

The project's checks across the hierarchy, on sign-off's netlists and
parasitics:

==================================  ===============
check                               result
==================================  ===============
flat timing, setup SS, hold FF      +36.4 ps, +14.3 ps
crosstalk bound, setup SS x2        +2.7 ps
crosstalk bound, hold FF x0         +7.6 ps
core_clk skew, SS and FF            70.6 ps, 37.3 ps
==================================  ===============

Paths at the crosstalk bound
----------------------------

The plan took each path of release-04 to lose the 139 ps of the period
(run record *Setup paths at the crosstalk bound, release 1.2*), which would
have put the bound near -122 ps. A fresh implementation does much better,
because synthesis, placement and every repair now aim at 1.111 ns. The
endpoints under 160 ps at the bound, by class, with the split of each
class's worst path (ps; the full list is ``runs/bound-paths-grade900-01.csv``):

=============  =========  ======  =======  =====  ====  ========  ==================
class          endpoints  bound   nominal  cell   wire  coupling  release-04 bound
=============  =========  ======  =======  =====  ====  ========  ==================
slice lookup   592        +7.7    +120.4   977.5  18.6  112.7     +28.6
debit loop     70         +87.3   +290.9   840.1  66.3  203.6     +17.4
crossbars      172        +48.4   +231.7   891.5  49.1  183.3     +36.2
memory access  30         +116.5  +128.9   821.3  15.7  12.4      +137.9
ports          5,907      +2.7    +41.0    387.3  18.3  38.3      +105.1
other          1,191      +18.5   +166.6   966.3  15.6  148.1     +27.6
=============  =========  ======  =======  =====  ====  ========  ==================

The worst ends::

  ports         u_slice3/g_lane[0].u_fifo.count[1]     from pipe3_lane0_valid             +2.7
  ports         u_slice2/g_lane[0].u_fifo.count[1]     from pipe2_lane0_valid             +4.2
  slice lookup  u_sliceN/u_lookup.s2_interval_minus_one[13]  from u_lookup.sram_read_q[1]  +7.7
  slice lookup  u_sliceN/u_lookup.s2_dest[1]           from u_lookup.sram_read_q[3]       +9.2

The debit loop, the worst class of 1.2, has 87 ps to spare at the bound: it
was placed and repaired for 1.111 ns, and the KEEP select went in with it.
The lane ports lost most against 1.2, since their budget at the top shrinks
with the period. Shift has no end under 160 ps. Every class meets the bound,
so no RTL change is asked for by these paths.

The bound's margin of 2.7 ps is thin, and the flow's own view of it was
not: its repair at the bounds read +24.0 ps in the slice and +22.7 ps at the
top, on the router's extraction. The next run therefore repairs on sign-off's
extraction (run grade900-02).

The routed top of this run, drawn by ``make grade900-pictures``:

.. image:: ../doc/images/msa_top_900_grade900-01.png

Not run here: the scan shift, four-state reset and idle power checks, which
the release run takes.

900 MHz grade: repair on sign-off's extraction, slice chains down the tree
==========================================================================

Cause
-----

The first runs (run grade900-01) met the crosstalk bound by 2.7 ps while the
flow's repair at the bounds read +24.0 ps in the slice and +22.7 ps at the
top. The repair timed the router's extraction, which keeps more of each
net's capacitance to ground once coupling is removed and less as coupling
(run record *Register file hold in the ECO stage against the flat check*), so
doubling the coupling cost less there than in the flat check. The same gap
lets hold ends that the repair reads as met come out short flat, up to 33 ps
at ``u_reg_core.cfg_rdata_q``.

The grade's slice also kept the 1.1 slice's ways: chains stitched by
location only, so neighbours in a chain often hang on different branches of
the tree, and hold repair that pads every end up to its margin.

Fix
---

- The grade's ECO stage at the crosstalk bounds (5_3_eco) times with
  sign-off's extraction. Make runs the sign-off command's extraction alone on
  the routed layout (``signoff run signoff/LEVEL_900.toml -D stage=5_2_route
  --only parasitics``), scales its coupling capacitances by 2 for SS and by 0
  for FF (``scripts/scale_coupling.py``) and hands both files to the stage,
  which repairs setup and hold with its margins of 1.2 (20 and 5 ps in the
  slice, 20 and 15 ps at the top). That repair is the last hold repair of
  both levels. The 800 MHz levels keep their own flow.
- The grade's slice orders its scan chains down the clock tree once it
  stands, as the top has since 1.1, and repairs hold only at ends that miss.

From the stage logs::

  slice  eco: sign-off's extraction, bound_SS.spef and bound_FF.spef
  slice  eco: before repair at the bounds, setup 16.3 ps, hold 5.0 ps
  slice  eco: 26 nets to route again
  top    eco: before repair at the bounds, setup 3.4 ps, hold -4.6 ps
  top    eco: 627 nets to route again
  slice  scan order: chain 3, 358 cells, leaf changes 216 to 34, of which over four levels from the leaf 57 to 1

Results
-------

=====================================  ================  ================
figure                                 grade900-01       grade900-02
=====================================  ================  ================
slice sign-off setup SS, hold FF       +24.0, +14.8 ps   +46.5, +11.5 ps
top sign-off setup SS, hold FF         +39.5, +14.3 ps   +54.1, +13.2 ps
flat timing, setup SS, hold FF         +36.4, +14.3 ps   +52.7, +11.5 ps
crosstalk bound, setup SS x2           +2.7 ps           +21.8 ps
crosstalk bound, hold FF x0            +7.6 ps           +7.0 ps
core_clk skew, SS and FF               70.6, 37.3 ps     54.9, 27.1 ps
slice placed cells                     14,628            14,399
top placed cells                       38,121            38,943
endpoints under 160 ps at the bound    7,962             6,309
=====================================  ================  ================

The bound by class (ps):

=============  =========  ======  =======  =====  ====  ========
class          endpoints  bound   nominal  cell   wire  coupling
=============  =========  ======  =======  =====  ====  ========
slice lookup   280        +21.8   +112.2   914.0  64.7  90.4
debit loop     108        +91.4   +277.9   844.0  48.2  186.5
crossbars      482        +45.0   +266.5   926.5  47.1  221.5
memory access  23         +87.0   +269.7   876.6  59.4  182.7
ports          4,533      +24.4   +85.1    343.2  31.1  60.7
other          883        +23.6   +239.2   937.8  55.1  215.6
=============  =========  ======  =======  =====  ====  ========

The worst end is now the address of a descriptor SRAM from a lane FIFO's
read pointer (``u_sliceN/u_lookup.g_desc[3].u_sram.u_macro/addr_in[3]``,
+21.8 ps), ahead of the register core's write data (+23.6 ps) and the lanes
(+24.4 ps). The hold at the bound is bound by the slice's counter register
files (``u_lookup.g_count[1].u_rf.u_macro`` from a lane FIFO entry, +7.0 ps),
which the slice repairs with its 5 ps margin. The top's register read data
(``u_reg_core.cfg_rdata_q``), where the router's extraction had read hold
33 ps better than flat, is met flat at FF. The slice's ordered chains took
229 cells out of the slice, most of them hold buffers.

Coupling trials
---------------

Two ways of routing critical nets with more room were tried on this layout,
each judged at the bound:

- The router's option that keeps the next tracks free beside long late nets
  during the repair on global routes changed nothing: the global routes came
  out equal to this run's, so no net qualified.
- Twice the layers' spacing on the 256 descriptor read-data nets of the
  slice (a non-default rule on the SRAM outputs, assigned before global
  routing), whose coupling is most of the lookup's loss. On the slice alone
  at the bound (sign-off's extraction, coupling x2, its own port budgets) the
  SRAM address ends gained (+21.8 to +33.7 ps), but the read-data ends lost
  (+58.9 to +51.5 ps at ``s2_interval_minus_one[15]``), the configuration
  inputs lost 11 ps, and the ends under 100 ps rose from 335 to 411. The
  rule was dropped.

Logic was not restructured, because every class meets the bound with the
layout alone. No clock arrival was moved. Skew across the hierarchy is
54.9 ps against 100 ps, and sign-off's port-register spread is 10.3 ps in the
slice and 4.8 ps at the top against its limit of 5% of the period.

Not analysed: glitch noise and timing windows, as in 1.2, and placement
seeds other than 1.

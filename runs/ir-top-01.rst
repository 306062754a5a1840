Top IR drop, own check
======================

The sign-off command cannot judge power or IR drop at msa_top, because its
locked limits give fakeram_256x64 a macro power and those SRAMs sit inside
the four slices. ``make check-ir-top`` (``flow/ir.mk``,
``scripts/check_ir_top.tcl``) stands in for the top's share of the budget,
1.9% of the supply on each rail. The slice's own 0.6% is judged in its own
sign-off run, which passes at 0.50%.

The check reads the top's final DEF with the kit's LEFs and the slice's view,
and the TT Liberty, whose cell libraries give 0.7 V (``nom_voltage``). Each
instance draws its power from the top's last sign-off power session
(``instances.tsv``, workload activity at TT). Each slice copy draws the
slice's sign-off figure (38.72 mW, its six macros included), and each register
file draws its Liberty power plus the locked 2.0 mW. Both rails are fed at the
bump sites of ``power_sources.toml``, 100 points on M9 for each rail (20 bumps
at a 50 um pitch, five points along the strap under each pad).

The technology LEF gives no resistance at all. The check sources the kit's
``setRC.tcl`` (M1 to M7 and every via) and sets M8 and M9 to the extraction
rules' 8.4e-3 and 8.9e-3 kOhm/um. Those are the rules' RESOVER values at the
40 nm minimum width, so 0.336 and 0.356 ohm per square. The rules' M6 value
(0.0119) equals the kit's M6 set_layer_rc figure, which confirms the unit.

The check fails on a missing input, on any layout instance without a row in
the power table (or a row without an instance), on a cell mismatch, when the
analysis stops or draws a total power other than the one given, when a node
lies past the other rail, and above the limit.

Result
------

Layout of 01:06 and power session of 01:25::

  power 215.46 mW over 252767 instances, 4 copies of msa_slice at 38.72 mW
  check-ir-top VDD: worst drop 751.40 mV (107.34% of 0.700 V, limit 1.90%) at PHY_EDGE_ROW_202_4_Left_3709 (M1 133.056 56.970 um) from 100 feed points: FAIL
  check-ir-top VDD: the solution crosses the other rail, so the analysis collapsed and gives no drop
  check-ir-top VSS: worst drop 763.92 mV (109.13% of 0.700 V, limit 1.90%) at input8733 (M1 106.596 202.500 um) from 100 feed points: FAIL
  check-ir-top VSS: the solution crosses the other rail, so the analysis collapsed and gives no drop
  check-ir-top: FAIL

The check fails, but its figures are not drops. The analysis draws each
instance's power at its own node's voltage, and it settled on the collapsed
solution, where sinks sit near the other rail and draw P/V from almost nothing.
Its netlist (``write_pg_spice``), written in a session with round powers (6 mW
for each register file, 0.1 uW for each cell), showed this: a register file
drew 104 mA, and all sinks together drew 3.8 A where 0.30 A was asked. With every
power scaled to 1% (``IR_SCALE=0.01``, 2.15 mW in all), the figures hardly
moved:

=========  ===========  ===========
rail       full power   1% power
=========  ===========  ===========
VDD        751.4 mV     734.7 mV
VSS        763.9 mV     750.8 mV
=========  ===========  ===========

A drop that does not scale with the current is no drop, so the check cannot
give the top a figure with this analysis, and it stays failed. The worst
places lie in the spine between the slices, around the register files.

As a cross-check outside the check, the analysis's own VDD netlist was solved
by hand as a linear grid, each sink drawing P/0.7 V from the power table (all
49,121 sinks matched, 0.308 A in all). With the analysis's own collapsed
sinks, that solver reproduced its worst node within 3 mV. With the linear
sinks, its lowest VDD node settled at 0.666 V after 20,000 iterations, about
34 mV or 4.8% of the supply, and moved by less than 0.2 mV over the last
10,000. The place of that node was not printed, VSS was not solved, and the
solve is no part of the check. It still puts the top's VDD drop at about
2.5 times its share.

Failing inputs
--------------

``make check-ir-top-bad`` runs the check on two bad inputs from
``tests/cases/ir/`` and expects each to fail with its own line:

* ``one_bump_sources.toml`` feeds each rail at a single bump in the die's
  lower right corner, and must end in ``check-ir-top VDD: worst drop ... FAIL``.
* ``partial_instances.tsv`` holds five rows of the power table, and must end
  in ``check-ir-top: FAIL ... instances get no power``.

Left out
--------

The sign-off command's own analysis could not run at the top, so none of its
figures can be compared. Compared with it, this check:

* takes power from the last sign-off power session rather than its own run of
  the workload, and trusts that session to match the layout by instance names;
* models each slice as one current sink spread over its M6 supply pins (as the
  analysis ties a block's pins), not as the slice's own grid and cells;
* feeds each bump as five points on one M9 strap, each taken by the analysis
  at its nearest grid node, with no bump or package resistance;
* judges neither current density nor the M8 and M9 via arrays beyond their
  cut resistance.

Withdrawn
---------

Once the top's limits named only the macros placed at the top, the sign-off
command ran its own power and IR checks there, so the project's stand-in
(``check-ir-top``, ``flow/ir.mk``, ``scripts/check_ir_top.tcl`` and the bad
inputs in ``tests/cases/ir/``) was withdrawn, because the project writes no
copy of a check that the command makes. On the same layout the command gave
5.12% on VDD (35.8 mV) and 4.61% on VSS (32.2 mV), both at the centre of
u_slice0, which agrees with the fixed-current solve above (run ir-top-02).

Release 1.4: clean rebuild of 1abcade, every check passing
==========================================================

``make signoff`` ran in a fresh clone of commit 1abcade with an empty build
folder, the same 54 steps as release-06 (``runs/release-06.rst``), the fix
being that of run meco-03. It took 180 minutes, and every step passed::

  pass layout-slice (47 s)
  pass signoff-slice (349 s)
  pass layout-top (146 s)
  pass bump-sites (0 s)
  pass signoff-top (1561 s)
  pass slvt-final (2 s)
  pass floorplan-top (31 s)
  pass four-state-reset-final (2 s)
  pass scan-shift (8 s)
  pass power-ratio (321 s)
  pass skew (174 s)
  pass flat-timing (346 s)
  pass crosstalk (408 s)
  pass eco-sources (7 s)
  pass layout-top-eco (48 s)
  pass signoff-top-eco (1135 s)
  pass slvt-final-eco (2 s)
  pass floorplan-top-eco (34 s)
  pass four-state-reset-final-eco (2 s)
  pass scan-shift-eco (10 s)
  pass power-ratio-eco (360 s)
  pass skew-eco (219 s)
  pass flat-timing-eco (356 s)
  pass crosstalk-eco (393 s)
  pass layout-slice-900 (98 s)
  pass signoff-slice-900 (628 s)
  pass wait-top-eco (2740 s)
  pass layout-top-900 (278 s)
  pass bump-sites-900 (1 s)
  pass signoff-top-900 (1994 s)
  pass slvt-final-900 (2 s)
  pass floorplan-900 (54 s)
  pass four-state-reset-final-900 (2 s)
  pass scan-shift-900 (9 s)
  pass power-ratio-900 (328 s)
  pass skew-900 (179 s)
  pass flat-timing-900 (351 s)
  pass crosstalk-900 (386 s)
  pass bound-paths-900 (336 s)
  pass spares-900 (4 s)
  pass layout-meco (57 s)
  pass signoff-meco (1222 s)
  pass slvt-final-meco (1 s)
  pass floorplan-meco (36 s)
  pass four-state-reset-final-meco (2 s)
  pass scan-shift-meco (8 s)
  pass power-ratio-meco (369 s)
  pass skew-meco (188 s)
  pass flat-timing-meco (369 s)
  pass crosstalk-meco (426 s)
  pass masks-meco (163 s)
  pass paths-meco (5 s)
  pass mutants-meco (25 s)
  pass handoff (570 s)
  signoff: 54 passed, 0 failed

The verdicts of ``make signoff``'s sign-off steps, whose record checks
compared every main figure with ``runs/signoff.csv``::

  SIGNOFF PASS msa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS msa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS msa_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top_900: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS msa_top_900_meco: 31 passed; not applicable: antenna, rebuilt, faults

Then, in the same clone, ``signoff run signoff/LEVEL.toml --release`` for
each of the six levels, each with its own ``--out`` under
``build/release_runs``, gave the same six lines, each report with
``release`` set. As in release-06 they ran beside the later steps of
``make signoff`` under the same lock, and that of ``msa_top_900`` waited for
the fixed top's sign-off step.

The layouts equal those of this work's runs: the base top's DEF is that of
release-06 (MD5 9b9e5b0c...), and the fixed top's that of run meco-03 (MD5
c36f07e3...). ``signoff/pending`` is empty.

Figures
-------

====================================  ==============  ==============  ==============  ==============  ==============
figure                                msa_slice       msa_top_eco     msa_slice_900   msa_top_900     msa_top_900_meco
====================================  ==============  ==============  ==============  ==============  ==============
period                                1.25 ns         1.25 ns         1.111 ns        1.111 ns        1.111 ns
setup slack, SS                       +110.2 ps       +111.0 ps       +42.8 ps        +61.5 ps        +54.1 ps
hold slack, FF                        +14.8 ps        +13.2 ps        +10.4 ps        +14.9 ps        +14.0 ps
IR drop, VDD and VSS                  0.50%, 0.50%    1.10%, 1.02%    0.558%, 0.565%  1.224%, 1.145%  1.224%, 1.145%
power with memory allowances          38.72 mW        214.80 mW       43.46 mW        241.07 mW       241.16 mW
sweep of 512 pair reads                                                                               27,625 cycles
cells added, removed, moved, resized                  685, 0, 0                       (rebuilt)       0, 0, 0, 0
====================================  ==============  ==============  ==============  ==============  ==============

The 1.1 top (``msa_top``) gave +144.5 ps and +13.1 ps, as in release-06.

The project's checks on the 900 MHz design, with ``msa_slice_900`` in the flat
checks:

====================================  ==========================  ==========================
check                                 base top (msa_top_900)      fixed top (msa_top_900_meco)
====================================  ==========================  ==========================
flat timing, setup SS and hold FF     +43.2 ps, +14.1 ps          +43.2 ps, +13.3 ps
crosstalk bound, SS x2 and FF x0      +9.4 ps, +7.9 ps            +9.4 ps, +7.9 ps
core_clk skew, SS and FF              64.4 ps, 35.6 ps            68.3 ps, 37.6 ps
idle against full load                2.8532 / 33.6087 mW (8.5%)  2.8693 / 33.6960 mW (8.5%)
SLVT, scan shift, reset, floorplan    pass                        pass
spare record against insertion        pass                        pass: 1,830 top
masks changed by the fix                                          M2 to M7, V1 to V6
====================================  ==========================  ==========================

The fix is that of run meco-03: 207 spares and one spare flop (77 BUFx4,
27 INVx2, 18 NAND2, 12 NOR2, 2 OA211, 17 OA21, 32 OA22, 16 OAI211,
5 OAI22, 1 SDFHx1), 376 nets changed and rerouted, and twelve layers of the
GDS changed. The 22 DROPS_PAIR mutants were caught.

The hand-off of the 900 MHz grade ships the fixed top: 38 files in
``build/handoff/grade900``. Its clock report reads ``core_clk`` at all flops
of the hierarchy from 389.8 to 447.7 ps (mean 415.2 ps) at SS and from 209.3
to 243.2 ps (mean 225.0 ps) at FF, and ``reg_clk`` at the front end's 138
flops from 77.4 to 86.9 ps (mean 82.2 ps) at SS. The budgets count from mean
arrivals of 426.3, 301.7 and 230.6 ps for ``core_clk`` and 82.4, 57.8 and
43.8 ps for ``reg_clk`` at SS, TT and FF.

Not run: a second placement seed, and glitch noise analysis.

The hand-off reports of this run name their sign-off runs ``release-06``,
the label that ``flow/handoff.mk`` held at 1abcade; the views and reports
are those of this run's sign-off steps. The label names release-07 from the
commit after this record on.

Release 1.3: clean rebuild and sign-off of five levels
======================================================

``make signoff`` ran in a fresh clone of commit 1a5f60d with an empty build
folder. The 800 MHz chain rebuilds the slice and the 1.1 top, signs both off
and checks them, then applies the 1.2 patches, runs the layout ECO, signs the
ECO'd top off and checks it. Beside it the 900 MHz chain builds the grade's
slice from the 1.2 sources and signs it off, waits for the routed 1.2 top,
whose pins its top takes, builds the grade's top, signs it off and runs every
project check on the grade. One sign-off run at a time held the lock, and the
hand-off of both grades came last. It took 166 minutes. Its step lines::

  pass layout-slice (60 s)
  pass signoff-slice (324 s)
  pass layout-top (121 s)
  pass bump-sites (0 s)
  pass signoff-top (2013 s)
  pass slvt-final (2 s)
  pass floorplan-top (47 s)
  pass four-state-reset-final (3 s)
  pass scan-shift (12 s)
  pass power-ratio (373 s)
  pass skew (261 s)
  pass flat-timing (535 s)
  pass crosstalk (447 s)
  pass eco-sources (6 s)
  pass layout-top-eco (57 s)
  pass signoff-top-eco (1283 s)
  pass slvt-final-eco (2 s)
  pass floorplan-top-eco (49 s)
  pass four-state-reset-final-eco (3 s)
  pass scan-shift-eco (12 s)
  pass power-ratio-eco (442 s)
  pass skew-eco (323 s)
  pass flat-timing-eco (653 s)
  pass crosstalk-eco (547 s)
  pass layout-slice-900 (118 s)
  pass signoff-slice-900 (583 s)
  pass wait-top-eco (3581 s)
  pass layout-top-900 (309 s)
  pass bump-sites-900 (1 s)
  pass signoff-top-900 (2544 s)
  pass slvt-final-900 (3 s)
  pass floorplan-900 (71 s)
  pass four-state-reset-final-900 (4 s)
  pass scan-shift-900 (12 s)
  pass power-ratio-900 (418 s)
  pass skew-900 (252 s)
  pass flat-timing-900 (541 s)
  pass crosstalk-900 (570 s)
  pass bound-paths-900 (367 s)
  pass handoff (614 s)
  signoff: 40 passed, 0 failed

The verdicts, whose record checks compared every main figure with
``runs/signoff.csv``::

  SIGNOFF PASS msa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS msa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS msa_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top_900: 31 passed; not applicable: antenna, rebuilt, faults

Then, in the same clone, ``signoff run signoff/LEVEL.toml --release`` for each
of the five levels, each with its own ``--out``, gave the same five lines.
The two slices ran while the tops were being built, and each top as soon as
its own run had passed, beside the later steps of ``make signoff``.

The layouts of the 900 MHz grade equal those of run grade900-02 (DEF equal
but for the date line), and the 800 MHz levels gave the figures of
release-04 again.

Figures
-------

====================================  ==============  ==============  ==============  ==============
figure                                msa_slice       msa_top_eco     msa_slice_900   msa_top_900
====================================  ==============  ==============  ==============  ==============
period                                1.25 ns         1.25 ns         1.111 ns        1.111 ns
setup slack, SS                       +110.2 ps       +111.0 ps       +46.5 ps        +54.1 ps
hold slack, FF                        +14.8 ps        +13.2 ps        +11.5 ps        +13.2 ps
IR drop, worst rail                   0.50%           1.10%           0.565%          1.22%
power with memory allowances          38.72 mW        214.80 mW       43.43 mW        240.77 mW
standard-cell area                    2,031.5 um2     5,739.1 um2     2,009.5 um2     5,713.0 um2
placed cells                          14,656          38,856 own      14,399          38,943 own
====================================  ==============  ==============  ==============  ==============

The project's checks on the 900 MHz design, with ``msa_slice_900`` in the flat
checks:

====================================  ==========================
check                                 result
====================================  ==========================
flat timing, setup SS and hold FF     +52.7 ps, +11.5 ps
crosstalk bound, SS x2 and FF x0      +21.8 ps, +7.0 ps
core_clk skew, SS and FF              54.9 ps, 27.1 ps
idle against full load                2.7646 / 33.3166 mW (8.3%)
SLVT instances                        0
scan shift                            8 chains
four-state reset, floorplan and scan  pass
rules, bump sites
====================================  ==========================

The setup ends under 160 ps at the bound, by class, are those of run
grade900-02 (``runs/bound-paths-05.csv``, written by the release's
bound-paths step).

Not run: a second placement seed, and glitch noise analysis.

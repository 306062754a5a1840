Release 1.2: clean rebuild and sign-off of three levels
=======================================================

``make signoff`` ran in a fresh clone of commit e734857 with an empty build
folder. It rebuilds the cell list, the syntheses and the layouts of the slice
and the 1.1 top to GDS from the frozen sources, signs both off and runs the
project's checks on them, then applies the 1.2 patches, synthesizes the
patched RTL, runs the layout ECO on the routed 1.1 top, signs the ECO'd top
off, runs the project's checks on it and writes the hand-off from it. Its
step lines::

  pass layout-slice (70 s)
  pass signoff-slice (297 s)
  pass layout-top (108 s)
  pass bump-sites (0 s)
  pass signoff-top (1622 s)
  pass slvt-final (3 s)
  pass floorplan-top (43 s)
  pass four-state-reset-final (3 s)
  pass scan-shift (8 s)
  pass power-ratio (397 s)
  pass skew (247 s)
  pass flat-timing (618 s)
  pass crosstalk (503 s)
  pass eco-sources (7 s)
  pass layout-top-eco (60 s)
  pass signoff-top-eco (1323 s)
  pass slvt-final-eco (2 s)
  pass floorplan-top-eco (54 s)
  pass four-state-reset-final-eco (2 s)
  pass scan-shift-eco (10 s)
  pass power-ratio-eco (452 s)
  pass skew-eco (320 s)
  pass flat-timing-eco (544 s)
  pass crosstalk-eco (535 s)
  pass handoff (343 s)
  signoff: 25 passed, 0 failed

The sign-off verdicts, whose record checks compared every main figure with
``runs/signoff.csv``::

  SIGNOFF PASS msa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS msa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Figures
-------

====================================  ==============  ==============  ========================
figure                                msa_slice       msa_top (1.1)   msa_top_eco (1.2)
====================================  ==============  ==============  ========================
setup slack, SS                       +110.2 ps       +144.5 ps       +111.0 ps
hold slack (FF)                       +14.8 ps        +13.1 ps        +13.2 ps
IR drop, VDD and VSS                  0.50%, 0.50%    1.09%, 1.02%    1.10%, 1.02%
power with memory allowances          38.72 mW        214.70 mW       214.80 mW
standard-cell area                    2,031.5 um2     5,663.5 um2     5,739.1 um2
placed cells                          14,656          38,171 own      38,856 own, 97,480 in all
cells added, moved, removed                                           685, 0, 0
nets rerouted                                                         1,792
====================================  ==============  ==============  ========================

The project's checks on the final netlists, with the 1.1 slice in both:

====================================  ==========================  ==========================
check                                 1.1 top                     1.2 top
====================================  ==========================  ==========================
flat timing, setup and hold           +149.4 ps, +13.1 ps          +111.0 ps, +13.2 ps
crosstalk bound, SS x2 and FF x0      +28.6 ps, +3.4 ps            +17.4 ps, +3.4 ps
core_clk skew, SS and FF              66.0 ps, 41.6 ps             66.0 ps, 41.6 ps
idle against full load                2.4075 / 29.7781 mW (8.1%)   2.4156 / 29.8784 mW (8.1%)
SLVT instances                        0                           0
scan shift                            8 chains                    8 chains
four-state reset, floorplan and scan  pass                        pass
rules
====================================  ==========================  ==========================

The ECO's layout equals the one of the working tree's build (DEF equal but
for its date line), so the figures of runs eco-keep-01 and extraction-trace
hold for this run. ``make eco-mutants`` is a CI step, not part of this run.

Then, in the same clone, ``signoff run signoff/msa_slice.toml --release``,
``signoff run signoff/msa_top.toml --release`` and
``signoff run signoff/msa_top_eco.toml --release``, each with its own
``--out``::

  SIGNOFF PASS msa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS msa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The first two ran while ``make signoff`` went on with its later steps, and
the third beside the project's checks of the ECO'd top.

Not run: a second placement seed, and glitch noise analysis.

Release 1.1: clean rebuild and sign-off of both levels
======================================================

``make signoff`` ran in a fresh clone of commit 72c5ee0 with an empty build
folder. It rebuilds the cell list, both syntheses and both layouts to GDS,
runs the sign-off command on the slice and then on the top, then the
project's own checks and the hand-off. Its step lines::

  pass layout-slice (67 s)
  pass signoff-slice (325 s)
  pass layout-top (93 s)
  pass bump-sites (1 s)
  pass signoff-top (1380 s)
  pass slvt-final (3 s)
  pass floorplan-top (45 s)
  pass four-state-reset-final (3 s)
  pass scan-shift (9 s)
  pass power-ratio (359 s)
  pass skew (222 s)
  pass flat-timing (418 s)
  pass crosstalk (457 s)
  pass handoff (280 s)
  signoff: 14 passed, 0 failed

The sign-off verdicts, whose record checks compared every main figure with
``runs/signoff.csv``::

  SIGNOFF PASS msa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

====================================  ====================  ==========================
figure                                msa_slice             msa_top
====================================  ====================  ==========================
setup slack, SS                       +110.2 ps             +144.5 ps
hold slack (FF)                       +14.8 ps              +13.1 ps
IR drop, VDD and VSS                  0.50%, 0.50%          1.09%, 1.02%
power with memory allowances          38.72 mW              214.70 mW
standard-cell area                    2,031.5 um2           5,663.5 um2
placed cells                          14,656                38,171 own, 96,795 in all
====================================  ====================  ==========================

The project's checks on the final netlists: flat timing setup +149.4 ps
and hold +13.1 ps, crosstalk bound +28.6 ps setup at SS (coupling x2) and
+3.4 ps hold at FF (coupling x0), core_clk skew 66.0 ps at SS and 41.6 ps at
FF, idle 2.4075 mW against 29.7781 mW at full load (8.1%), no SLVT
instance, scan shift through all eight chains, the four-state reset check,
the top's floorplan and scan rules on the placed and routed layouts, and the
bump sites. These equal the figures of signoff-slice-04 and signoff-top-07
in the main build.

Then, in the same clone, ``signoff run signoff/msa_slice.toml --release`` and
``signoff run signoff/msa_top.toml --release``, each with its own ``--out``::

  SIGNOFF PASS msa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run: a second placement seed, and glitch noise analysis.

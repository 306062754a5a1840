Release 1.6: clean rebuild of 600d7ad, all eight levels signed off with --release
==================================================================================

``make signoff`` ran in a fresh clone of commit 600d7ad with an empty build
folder, from 11:55:50 to 15:20:07 on 26 December (UTC), 204 minutes. It
built the three chains side by side (the 800 MHz grade, the 900 MHz grade
with ``DROPS_PAIR`` in its sources, and the compact derivative), with one
sign-off run at a time under one lock, and passed every sign-off run with
``--release``. Every step passed::

  pass layout-slice (77 s)
  pass signoff-slice (410 s)
  pass layout-top (135 s)
  pass bump-sites (1 s)
  pass signoff-top (1820 s)
  pass slvt-final (2 s)
  pass floorplan-top (45 s)
  pass four-state-reset-final (3 s)
  pass scan-shift (9 s)
  pass power-ratio (353 s)
  pass skew (253 s)
  pass flat-timing (417 s)
  pass crosstalk (562 s)
  pass eco-sources (9 s)
  pass desc-hi-reset (3 s)
  pass layout-top-eco (58 s)
  pass pins-top (1 s)
  pass signoff-top-eco (1386 s)
  pass slvt-final-eco (1 s)
  pass floorplan-top-eco (46 s)
  pass four-state-reset-final-eco (3 s)
  pass scan-shift-eco (11 s)
  pass power-ratio-eco (424 s)
  pass skew-eco (275 s)
  pass flat-timing-eco (442 s)
  pass crosstalk-eco (617 s)
  pass layout-slice-900 (147 s)
  pass signoff-slice-900 (684 s)
  pass wait-top-eco (3341 s)
  pass layout-top-900 (465 s)
  pass bump-sites-900 (1 s)
  pass signoff-top-900 (3476 s)
  pass slvt-final-900 (2 s)
  pass floorplan-900 (59 s)
  pass four-state-reset-final-900 (2 s)
  pass scan-shift-900 (8 s)
  pass power-ratio-900 (360 s)
  pass skew-900 (196 s)
  pass flat-timing-900 (379 s)
  pass crosstalk-900 (472 s)
  pass bound-paths-900 (343 s)
  pass spares-900 (4 s)
  pass signoff-top-900-meco (1430 s)
  pass pair-mutants-900 (29 s)
  pass desc-hi-reset-900 (3 s)
  pass wait-slice (80 s)
  pass layout-slice-compact (166 s)
  pass signoff-slice-compact (896 s)
  pass lane-fifo-fill-compact (1284 s)
  pass wait-top-eco-compact (1740 s)
  pass layout-top-compact (427 s)
  pass bump-sites-compact (1 s)
  pass signoff-top-compact (2163 s)
  pass slvt-final-compact (2 s)
  pass floorplan-compact (69 s)
  pass four-state-reset-final-compact (3 s)
  pass scan-shift-compact (9 s)
  pass power-ratio-compact (398 s)
  pass skew-compact (257 s)
  pass flat-timing-compact (408 s)
  pass crosstalk-compact (374 s)
  pass spares-compact (3 s)
  pass desc-hi-reset-compact (2 s)
  pass handoff (855 s)
  signoff: 64 passed, 0 failed

The verdicts of the sign-off steps, each run with ``--release`` and with its
record check against ``runs/signoff.csv``::

  SIGNOFF PASS msa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS msa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS msa_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top_900: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS msa_top_900_meco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS msa_slice_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top_compact: 31 passed; not applicable: antenna, rebuilt, faults

``signoff/pending`` is empty. The layouts equal those of run layout-16-01
in the work tree (DEF MD5: 1.1 top 563351b7..., ECO'd 1.2 top 774d3710...,
900 MHz top 364411b5..., compact top d95de2d6...). The slices equal those of
release 1.5 (800 MHz slice 3065d191..., compact slice f3e73c85...), and the
900 MHz slice's sign-off figures equal those of release-07.
``make check-pins`` finds the outline and all 1,152 signal pins of the 1.1
and ECO'd tops equal to ``flow/pins/msa_top.def``, and the 900 MHz top's
equal them as well (the same script, run by hand on its DEF).

Figures
-------

====================================  ============  ============  ============
figure                                800 MHz top   900 MHz top   compact top
====================================  ============  ============  ============
setup at SS, sign-off                 +141.5 ps     +31.2 ps      +143.9 ps
hold at FF, sign-off                  +13.5 ps      +14.9 ps      +15.3 ps
flat setup at SS, hold at FF          +145.9, 13.5  +29.8, 14.7   +146.1, 15.3
crosstalk bound, setup x2, hold x0    +28.6, +6.8   +5.2, +7.9    +80.1, +10.5
core_clk skew, SS and FF              56.6, 31.9    59.0, 37.4    55.9, 36.5
IR drop, VDD and VSS                  1.093, 1.022  1.223, 1.144  1.508, 1.571
idle against full load                8.2%          8.7%          10.1%
std-cell area                         5,814.3 um²   5,969.3 um²   6,000.4 um²
SLVT instances                        0 of 39,683   0 of 41,636   0 of 41,600
====================================  ============  ============  ============

Slack and skew are in ps and IR drop in percent. The 800 MHz top is
``msa_top_eco``; ``msa_top`` has +142.3 ps of setup and +13.7 ps of hold at
sign-off, and flat +148.8 ps and +13.7 ps, crosstalk bound +28.6 ps and
+6.9 ps. The 900 MHz top's crosstalk bound falls from +9.4 ps (release-07)
to +5.2 ps. Its worst end at the bound is now a lane input of slice 0
(``u_slice0/g_lane[1].u_fifo.count[1]``, +29.8 ps nominal, 24.6 ps of
coupling), where in 1.4 it was the register core. The bench case
``desc_hi_reg_reset`` and its bad input passed at all three grades, and the
``DROPS_PAIR`` mutants were all caught (22 of 22).

The hand-off wrote 38 files into each of ``build/handoff/grade800``,
``build/handoff/grade900`` and ``build/handoff/compact``, with the run label
release-09.

Times
-----

The sign-off steps ran one at a time under the lock: the slices 7, 11 and
15 minutes, ``msa_top`` 30, ``msa_top_eco`` 23, ``msa_top_compact`` 36 with
its wait, ``msa_top_900`` 58 with its wait, and ``msa_top_900_meco`` 24. The
hand-off took 14 minutes.

CI
--

``.ci/run`` in a clean clone of 600d7ad with an empty ``HOME`` passed 27 of
27 steps in 1,487 s, beside this run.

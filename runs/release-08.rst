Release 1.5: clean rebuild of 0635b65, all eight levels signed off with --release
==================================================================================

``make signoff`` ran in a fresh clone of commit 0635b65 with an empty build
folder, from 23:40:16 on 25 December to 03:00:40 on 26 December (UTC), 200 minutes. It built the three chains
side by side (the 800 MHz grade, the 900 MHz grade with the fix of 1.4, and
the compact derivative), with one sign-off run at a time under one lock, and
passed every sign-off run ``--release``, so that each level is signed once.
Every step passed::

  pass layout-slice (58 s)
  pass signoff-slice (272 s)
  pass layout-top (106 s)
  pass bump-sites (0 s)
  pass signoff-top (1478 s)
  pass slvt-final (2 s)
  pass floorplan-top (36 s)
  pass four-state-reset-final (2 s)
  pass scan-shift (7 s)
  pass power-ratio (328 s)
  pass skew (195 s)
  pass flat-timing (387 s)
  pass crosstalk (450 s)
  pass eco-sources (6 s)
  pass layout-top-eco (64 s)
  pass signoff-top-eco (1320 s)
  pass slvt-final-eco (2 s)
  pass floorplan-top-eco (44 s)
  pass four-state-reset-final-eco (2 s)
  pass scan-shift-eco (12 s)
  pass power-ratio-eco (388 s)
  pass skew-eco (254 s)
  pass flat-timing-eco (413 s)
  pass crosstalk-eco (522 s)
  pass layout-slice-900 (112 s)
  pass signoff-slice-900 (479 s)
  pass wait-top-eco (2800 s)
  pass layout-top-900 (436 s)
  pass bump-sites-900 (1 s)
  pass signoff-top-900 (3136 s)
  pass slvt-final-900 (2 s)
  pass floorplan-900 (57 s)
  pass four-state-reset-final-900 (2 s)
  pass scan-shift-900 (7 s)
  pass power-ratio-900 (337 s)
  pass skew-900 (204 s)
  pass flat-timing-900 (346 s)
  pass crosstalk-900 (395 s)
  pass bound-paths-900 (288 s)
  pass spares-900 (4 s)
  pass layout-meco (55 s)
  pass signoff-meco (1153 s)
  pass slvt-final-meco (2 s)
  pass floorplan-meco (40 s)
  pass four-state-reset-final-meco (1 s)
  pass scan-shift-meco (8 s)
  pass power-ratio-meco (330 s)
  pass skew-meco (172 s)
  pass flat-timing-meco (357 s)
  pass crosstalk-meco (394 s)
  pass masks-meco (152 s)
  pass paths-meco (5 s)
  pass mutants-meco (29 s)
  pass wait-slice (60 s)
  pass layout-slice-compact (93 s)
  pass signoff-slice-compact (660 s)
  pass lane-fifo-fill-compact (1110 s)
  pass wait-top-eco-compact (1480 s)
  pass layout-top-compact (364 s)
  pass bump-sites-compact (1 s)
  pass signoff-top-compact (1939 s)
  pass slvt-final-compact (2 s)
  pass floorplan-compact (48 s)
  pass four-state-reset-final-compact (2 s)
  pass scan-shift-compact (7 s)
  pass power-ratio-compact (317 s)
  pass skew-compact (221 s)
  pass flat-timing-compact (371 s)
  pass crosstalk-compact (348 s)
  pass spares-compact (4 s)
  pass handoff (720 s)
  signoff: 71 passed, 0 failed

The verdicts of the sign-off steps, each run with ``--release`` (each
report has ``release`` set) and with its record check against
``runs/signoff.csv``::

  SIGNOFF PASS msa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS msa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS msa_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top_900: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS msa_top_900_meco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS msa_slice_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top_compact: 31 passed; not applicable: antenna, rebuilt, faults

The layouts equal this work's runs: the compact slice's and top's DEFs are
those of run compact-03 (MD5 f3e73c85... and db4c6fda...), the 1.2 top's
that of release-07 (4cc8ec36...), and the 900 MHz base's that of
release-07 (9b9e5b0c...). ``signoff/pending`` is empty.

Times
-----

The chains ran side by side: the 800 MHz chain 106 minutes, the 900 MHz
chain 188 minutes, the compact chain 117 minutes, then the hand-off of all
three 12 minutes. The sign-off steps took 174 minutes with their waits for the lock; the
compact top's took 32 minutes with its wait, and the lane
FIFO fill check, with its 17-minute bench build, ran beside the other chains.

Compact derivative
------------------

The project's checks on the derivative gave the figures of run compact-03:
flat setup +148.7 ps and hold +14.5 ps, crosstalk bound +35.3 ps of setup and
+12.5 ps of hold, skew 56.5 ps at SS and 39.3 ps at FF, idle power 9.9% of
full load, no SLVT instance, scan shift through all eight chains, four-state
reset, floorplan and scan rules, the spare record, and the lane FIFO fill
check at depth 12 (12 of 12 cases, 9 filling a lane FIFO).

The hand-off reports carry the run label release-07, the default of
``flow/handoff.mk`` at 0635b65; they come from this run's sign-off runs, and
a later commit names release-08.

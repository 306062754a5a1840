Release 1.4: clean rebuild and sign-off of six levels
=====================================================

``make signoff`` ran in a fresh clone of commit 96e1661 with an empty build
folder. The 800 MHz chain rebuilds the slice and the 1.1 top, signs both off
and checks them, then applies the 1.2 patches, runs the layout ECO, signs the
ECO'd top off and checks it. Beside it the 900 MHz chain builds the grade's
slice with its spare islands and signs it off, waits for the routed 1.2 top,
whose pins its top takes, builds the base top with its spare islands, signs
it off and runs every project check on it, then applies the ``DROPS_PAIR``
fix to the routed base as a metal-only change, signs the fixed top off and
runs every project check on it with the fix's own checks. One sign-off run
at a time held the lock, and the hand-off of both grades came last. It took
205 minutes. Its step lines::

  pass layout-slice (63 s)
  pass signoff-slice (447 s)
  pass layout-top (220 s)
  pass bump-sites (0 s)
  pass signoff-top (2015 s)
  pass slvt-final (2 s)
  pass floorplan-top (36 s)
  pass four-state-reset-final (4 s)
  pass scan-shift (11 s)
  pass power-ratio (378 s)
  pass skew (220 s)
  pass flat-timing (406 s)
  pass crosstalk (438 s)
  pass eco-sources (6 s)
  pass layout-top-eco (55 s)
  pass signoff-top-eco (1389 s)
  pass slvt-final-eco (2 s)
  pass floorplan-top-eco (34 s)
  pass four-state-reset-final-eco (2 s)
  pass scan-shift-eco (9 s)
  pass power-ratio-eco (386 s)
  pass skew-eco (267 s)
  pass flat-timing-eco (437 s)
  pass crosstalk-eco (472 s)
  pass layout-slice-900 (123 s)
  pass signoff-slice-900 (856 s)
  pass wait-top-eco (3340 s)
  pass layout-top-900 (313 s)
  pass bump-sites-900 (1 s)
  pass signoff-top-900 (2347 s)
  pass slvt-final-900 (3 s)
  pass floorplan-900 (74 s)
  pass four-state-reset-final-900 (3 s)
  pass scan-shift-900 (10 s)
  pass power-ratio-900 (387 s)
  pass skew-900 (205 s)
  pass flat-timing-900 (400 s)
  pass crosstalk-900 (455 s)
  pass bound-paths-900 (299 s)
  pass spares-900 (4 s)
  pass layout-meco (48 s)
  pass signoff-meco (1181 s)
  pass slvt-final-meco (1 s)
  pass floorplan-meco (31 s)
  pass four-state-reset-final-meco (2 s)
  pass scan-shift-meco (8 s)
  pass power-ratio-meco (368 s)
  pass skew-meco (190 s)
  pass flat-timing-meco (396 s)
  FAIL crosstalk-meco (454 s)
  pass masks-meco (164 s)
  pass paths-meco (4 s)
  pass mutants-meco (19 s)
  pass handoff (593 s)
  signoff: 53 passed, 1 failed

The one failed step is the fixed top's crosstalk bound, the listed miss of
run meco-02 (``signoff/pending``)::

  setup func SS, coupling x2: worst slack -142.4 ps, total -1959.9 ps, 27 endpoints below zero
  check-crosstalk func SS: FAIL
  hold func FF, coupling x0: worst slack 7.8 ps, total 0.0 ps, 0 endpoints below zero
  check-crosstalk func FF: PASS

The verdicts, whose record checks compared every main figure with
``runs/signoff.csv``::

  SIGNOFF PASS msa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS msa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS msa_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top_900: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS msa_top_900_meco: 31 passed; not applicable: antenna, rebuilt, faults

Then, in the same clone, ``signoff run signoff/LEVEL.toml --release`` for each
of the six levels, each with its own ``--out`` under ``build/release_runs``,
gave the same six lines, each with ``release`` set in its report::

  SIGNOFF PASS msa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS msa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS msa_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top_900: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS msa_top_900_meco: 31 passed; not applicable: antenna, rebuilt, faults

The slices' release runs ran while the tops were being built, and each top's
once its own run had passed and the lock was free, beside the later steps of
``make signoff``; that of ``msa_top_900`` waited until the fixed top's run of
``make signoff`` held the lock, so as not to delay it. The waits of
``make signoff``'s own sign-off runs for the lock count in their times above.

The layouts equal those of this work's runs: the 900 MHz slice, base top and
fixed top give the DEF of runs spares-02 and meco-01 again (MD5 of the fixed
top's DEF 6d8ef3d8c9a6ff82107fc432a5c736bc), and the 800 MHz levels give the
figures of release-05 again.

Figures
-------

====================================  ==============  ==============  ==============  ==============  ==============
figure                                msa_slice       msa_top_eco     msa_slice_900   msa_top_900     msa_top_900_meco
====================================  ==============  ==============  ==============  ==============  ==============
period                                1.25 ns         1.25 ns         1.111 ns        1.111 ns        1.111 ns
setup slack, SS                       +110.2 ps       +111.0 ps       +42.8 ps        +61.5 ps        +55.8 ps
hold slack, FF                        +14.8 ps        +13.2 ps        +10.4 ps        +14.9 ps        +15.0 ps
IR drop, VDD and VSS                  0.50%, 0.50%    1.10%, 1.02%    0.558%, 0.565%  1.224%, 1.145%  1.224%, 1.145%
power with memory allowances          38.72 mW        214.80 mW       43.46 mW        241.07 mW       241.14 mW
standard-cell area                    2,031.5 um2     5,739.1 um2     1,981.7 um2     5,899.3 um2     5,899.3 um2
placed cells                          14,656          38,856 own      12,979          40,738 own      40,738 own
sweep of 512 pair reads                                                                               27,625 cycles
cells added, removed, moved, resized                  685, 0, 0                       (rebuilt)       0, 0, 0, 0
====================================  ==============  ==============  ==============  ==============  ==============

The 1.1 top (``msa_top``) gave +144.5 ps, +13.1 ps, 38,171 cells and
5,663.5 um2, as in release-05.

The project's checks on the 900 MHz design, with ``msa_slice_900`` in the flat
checks:

====================================  ==========================  ==========================
check                                 base top (msa_top_900)      fixed top (msa_top_900_meco)
====================================  ==========================  ==========================
flat timing, setup SS and hold FF     +43.2 ps, +14.1 ps          +43.2 ps, +13.4 ps
crosstalk bound, SS x2 and FF x0      +9.4 ps, +7.9 ps            **-142.4 ps** (FAIL), +7.8 ps
core_clk skew, SS and FF              64.4 ps, 35.6 ps            68.3 ps, 37.2 ps
idle against full load                2.8532 / 33.6087 mW (8.5%)  2.8663 / 33.6758 mW (8.5%)
SLVT instances                        0 of 40,750                 0 of 40,750
scan shift                            8 chains at each level      8 chains at each level
reset, floorplan and scan rules       pass                        pass
spare record against insertion        pass: 328 slice, 1,830 top  pass: 1,830 top
                                      (bad case refused)
bump sites                            pass
masks changed by the fix                                          M2 to M7, V1 to V6
====================================  ==========================  ==========================

The fix of the release is that of run meco-01: 161 spares (54 BUFx4, 25 INVx2,
18 NOR2, 17 OAI211, 16 OA21, 16 OA22, 8 NAND2, 5 AO21, 2 OA211), 312 nets
changed and rerouted, no other net's wiring changed, and twelve layers of the
GDS changed (M2 to M7, V1 to V6).

The hand-off of the 900 MHz grade ships the fixed top for the first time:
38 files in ``build/handoff/grade900``, whose inputs check held every file to
the ``msa_top_900_meco`` and ``msa_slice_900`` runs.

Not run: a second placement seed, and glitch noise analysis. The crosstalk
bound of the fixed top is short (run meco-02).

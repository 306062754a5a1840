Release 1.0: clean rebuild and sign-off of both levels
======================================================

``make signoff`` ran in a fresh clone of commit f5113c5 with an empty build
folder. It rebuilds the cell list, both syntheses and both layouts to GDS,
runs the sign-off command on the slice and then on the top, then the
project's own checks and the hand-off. Its step lines::

  pass layout-slice (59 s)
  pass signoff-slice (329 s)
  pass layout-top (115 s)
  pass bump-sites (1 s)
  pass signoff-top (1281 s)
  pass slvt-final (3 s)
  pass floorplan-top (8 s)
  pass four-state-reset-final (2 s)
  pass scan-shift (14 s)
  pass power-ratio (443 s)
  pass skew (287 s)
  pass flat-timing (578 s)
  pass handoff (296 s)
  signoff: 13 passed, 0 failed

The sign-off verdicts of ``make signoff``, whose record checks compared every
main figure with ``runs/signoff.csv``::

  SIGNOFF PASS msa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Then, in the same clone, ``signoff run signoff/msa_slice.toml --release`` and
``signoff run signoff/msa_top.toml --release``, each with its own ``--out``::

  SIGNOFF PASS msa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

====================================  ====================  ==========================
figure                                msa_slice             msa_top
====================================  ====================  ==========================
setup slack, SS                       +108.1 ps             +117.5 ps
hold slack (FF)                       +11.4 ps              +9.6 ps
clock skew within the level           18.6 ps               33.0 ps
IR drop, VDD and VSS                  0.50%, 0.50%          1.09%, 1.02%
power with memory allowances          38.72 mW              215.46 mW
mutants, all and control              96.7%, 100%           86.7%, 85%
coverage, lines and branches          100%, 100%            99.4%, 98.5%
placed cells                          14,610                51,017 own, 109,457 in all
die area                              7,883 um2             50,706 um2
router violations, DRC                0, 0                  0, 0
====================================  ====================  ==========================

The project's checks on the final netlists:

* Flat timing across the hierarchy: worst setup +119.9 ps (func, SS) and
  worst hold +12.8 ps (func and shift, FF), no negative slack in func or
  shift at SS or FF.
* core_clk skew across the hierarchy: 68.7 ps at SS and 39.7 ps at FF over
  all 19,373 clock pins, against 100 ps.
* No SLVT instance: 0 of 14,616 in the slice and 0 of 51,029 in the top.
* Idle standard-cell power 2.4623 mW against 30.5405 mW at full load, 8.1%
  against 15%, with the TT parasitics of both levels.
* Scan shift through all eight chains of the slice and of the whole design
  (2,431 to 2,436 flops), the four-state reset check on the final netlists,
  the top's floorplan and scan rules, and the bump sites against the
  configuration, each with its bad input refused.

Every figure in the README's targets table was compared with these lines and
equals them to the digits given. The slice's mutant score is 96.7% here against
87% in signoff-slice-02. The bench file changed between the two runs, and the
cause of the difference was not studied. The slice's figures of record are
unchanged.

Not run: a second placement seed, and crosstalk analysis, which the sign-off
command does not make.

Clean rebuild and sign-off of both levels
=========================================

``make signoff`` ran in a fresh clone of commit ac3f030 with an empty build
folder. It rebuilds the cell list, both syntheses and both layouts to GDS,
runs the sign-off command on the slice and then on the top, and then the
project's own checks. Its step lines::

  pass layout-slice (58 s)
  pass signoff-slice (475 s)
  pass layout-top (113 s)
  pass signoff-top (1062 s)
  pass slvt-final (3 s)
  pass floorplan-top (7 s)
  pass four-state-reset-final (2 s)
  pass scan-shift (9 s)

The verdicts::

  SIGNOFF PASS msa_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF OPEN msa_top (not signed off): 27 passed; open: mutants, power, ir; not applicable: frozen, antenna, rebuilt, faults

The rebuilt figures equal those of the working build (signoff-slice-02 and
signoff-top-03) to the digits printed: slice setup +108.1 ps, top setup
+146.7 ps, top hold +3.0 ps, die areas 7,883 and 50,706 um2, and the record
check found every figure within 2% of runs/signoff.csv.

The remaining steps (power ratio on the final netlists, skew, flat timing and
the hand-off views) were still running when this record was written: the
power ratio simulates the whole workload on the final netlists of all five
layouts twice, at plain pace from a random start. Skew and flat timing ran on
the working build's identical layouts (signoff-top-03): spread 67.5 ps at SS
and 43.2 ps at FF, and no negative slack in func or shift at SS or FF. The
power ratio on the final netlists is therefore not yet measured; the estimate
on the synthesized netlists is 9.9%.

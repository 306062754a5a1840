Top sign-off of record
======================

The whole sign-off of the top on the layout of signoff-top-04, with the bench
of commit daec6a3 (12 runs) and ``--record``, which wrote the run's figures
into ``runs/signoff.csv``::

  PASS  bench        16 of 16 items passed, 91 s
  PASS  coverage     3 of 3 items passed, 97 s
  PASS  gatesim      24 of 24 items passed, 350 s
  PASS  power        4 of 4 items passed, 429 s
  PASS  mutants      2 of 2 items passed, 549 s
  PASS  ir           2 of 2 items passed, 578 s
  PASS  drc          3 of 3 items passed, 939 s
  PASS  clocks       16 of 16 items passed, 1297 s
  SIGNOFF PASS msa_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==============
figure                     signoff-top-05
=========================  ==============
setup slack, SS            +117.5 ps
hold slack, FF             +9.6 ps
core_clk latency           403 ps
clock skew                 33.0 ps
IR drop, VDD               1.09%, 7.66 mV
power                      215.46 mW
mutants, all and control   26 of 30, 17 of 20
coverage, lines, branches  99.4%, 98.5%
placed cells (own)         51,017
die area                   50,706 um2
router violations, DRC     0, 0
=========================  ==============

The project's skew, flat timing, scan shift and four-state reset checks on
this layout are in signoff-top-04. The idle power ratio on the final
netlists was not part of this run.

DROPS_PAIR fix: the crosstalk bound of the fixed top
====================================================

The fix of run meco-01 passed sign-off (SIGNOFF PASS, 30 passed, setup
+55.8 ps at SS, hold +15.0 ps), flat timing and every other project check,
but ``make grade900-meco-check-crosstalk`` failed at SS in ``func``::

  setup func SS, coupling x2: worst slack -142.4 ps, total -1959.9 ps, 27 endpoints below zero
  check-crosstalk func SS: FAIL

The failing ends are ``u_reg_core.rdata[16]`` to ``[31]`` and the odd banks'
``op_valid``. The worst path is the base's read multiplexer into
``rdata[28]``, followed by the fix's inverter, OA21 and OAI211 on its old
data input. At the bound two gates of the old multiplexer took 173 and
170 ps, since their inputs are the odd banks' read data, which the fix
routed again from the banks to the register core. The same ends had 100 to
150 ps at the bound in the base (``make grade900-bound-paths``).

Attempts
--------

=====  ============================================================  ==========  ============
try    routing of the changed nets                                   setup SS    bound, SS x2
=====  ============================================================  ==========  ============
1      all 312 routed afresh, every other net held (meco-01)         +55.8 ps    -142.4 ps
2      the 87 base nets that only gain pins keep their wiring and    +22.6 ps    -201.9 ps
       get new branches
3      as 1, at twice the spacing on every changed net               +14.3 ps    -205.5 ps
=====  ============================================================  ==========  ============

Try 2 kept the base's timing-driven routes of the read data, but the new
branches ran from wherever the old wires lay, which lengthened the nets.
Try 3 failed the slew limit as well. Both were dropped, and the fixed top is
that of try 1.

A fourth trial put a single spare gate on the old data input: an AO22 whose
AND pairs each take one net, so that it gives the OR of the old value and the
odd bank's half. The delta then mapped to 163 cells with 16 AO22 and 16
OAI21. The core islands hold no OAI21, so those came from bank and coverage
islands as far as the south end of the spine, and the router left 7
violations. It was not pursued on this base.

The bound stays a listed miss (``signoff/pending``). What limits it is the
fix's depth on the old data input of ``rdata``, three gates where the base
had none, and the second long wire of each odd bank's read data. Not tried:
the single-gate delta on a base whose core islands hold its OAI21 and AO22
cells, which means a rebuilt base, and routing the read data on the upper
layers only.

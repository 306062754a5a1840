Top mutants after the new bench runs
====================================

The sign-off command's mutant check drew the same 30 mutants of the top as in
signoff-top-03, of which 25 were caught. Two bench runs were added, each from
*MSA interface*:

* ``sweep`` exhausts the credit of 16 sessions on consecutive words and sends
  one copy of each to its bank at -4 to +3 cycles from its word's refill
  visit, over three rounds. The model predicts each visit from the cycle in
  which lane ``ready`` rises (*MSA interface*, section Refill sweep timing),
  and every verdict and drop count is compared with it. The run fails on two
  hand-made faults that move the sweep one cycle early or late.
* ``reset_clear`` resets the core after a descriptor commit, with a copy
  stalled on port 3, and with a budget write waiting, and checks the session
  state, the counters and the credit after init.

``signoff run signoff/msa_top.toml --only mutants --out build/signoff_mut``::

  all      pass  86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control  pass  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
  pending/*  fail  nothing fails under the pending row msa_top:mutants: remove the row

The row was removed. ``reset_clear`` catches mutant 12 (the ``cfg_req``
reset value): with the mutant, copies of a session that the commit disabled
reach port 2 and two lane counters of slice 3 read 1, because the register
core's clock gate closes on the reset value and slice 3 replays the last
command when it leaves its own reset.

Survivors
---------

Each survivor was applied by hand to a scratch copy of the RTL, built without
the RTL's assertions, and run in Verilator from a random start and in the
four-state simulator. None is counted as caught.

=========================================  ==========================================================
survivor                                   why no port or register can see it
=========================================  ==========================================================
0, port 3 clock gate reset term            A stalled copy keeps the gate open by itself, so a reset
                                           with a copy held clears the port as in the RTL. With port
                                           3 idle at the reset, only the round-robin pointer (the
                                           order of copies of different sessions, which the
                                           interface leaves free) and ``enq3_data`` while
                                           ``enq3_valid`` is low differ.
5, ``cmd_headroom[13]`` of a command       The headroom of a budget write is used only by a refill
                                           of the same word one to three cycles later. The core takes
                                           a command within about four cycles of its launch, except
                                           after a reset, where it lands two cycles after word 0's
                                           visit and six before word 1's. ``reset_clear`` runs that
                                           closest case.
13, slice 2 pipeline gate forced open      Every flop behind the gate reloads the value it holds. The
                                           one exception, the counter forward's valid bit, is cleared
                                           in the first open cycle before any lookup reads it. The
                                           port traces of the ten older runs equal the RTL's.
17, sweep ``phase[2]`` inverted            The inverted bit toggles on each of the 260 cycles from
                                           reset release to init done. That count is even and fixed,
                                           so the sweep slots fall on the same cycles after every
                                           reset, and the bit only relabels the eight phases.
=========================================  ==========================================================

The control survivors (93, init order of bank 5; 103, the command headroom
recomputed on every cycle; 105, a slice register read only after a load)
also leave the port traces of every run unchanged.

Not run: the new bench runs on the gate-level netlists outside the command's
own gate-level check.

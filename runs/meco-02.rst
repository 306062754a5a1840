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
data input. At the bound two gates of the old multiplexer took 169 and
165 ps. The first reading of this run put that on the odd banks' read data,
which the fix routes again; the path reports of try 5 below show that the
same two gates take 174 and 157 ps in the base, and that the loss lies
elsewhere. The same ends had 92 to 150 ps at the bound in the base
(``make grade900-bound-paths``). Two bank ends fail as well
(``g_bank[2].u_bank.res_rdata[0]`` at -98.5 ps and
``g_bank[7].u_bank.res_rdata[5]``).

Attempts
--------

=====  ============================================================  ==========  ============
try    delta and routing of the changed nets                         setup SS    bound, SS x2
=====  ============================================================  ==========  ============
1      all 312 routed afresh, every other net held (meco-01)         +55.8 ps    -142.4 ps
2      the 87 base nets that only gain pins keep their wiring and    +22.6 ps    -201.9 ps
       get new branches
3      as 1, at twice the spacing on every changed net               +14.3 ps    -205.5 ps
4      as 1, with one AO22 on each old data input (below)            not run     not run
5      as 1, with buffered inputs and one AO21 on each old data      +19.3 ps    -199.5 ps
       input and on the range override; 339 nets (below)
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

Fifth trial: buffered inputs and single-gate joins
---------------------------------------------------

The paths of try 1 at the bound, read with the project's flat timing script
(func, SS, coupling x2) on the try 1 layout and on the base, show where the
fix loses its margin on ``rdata[28]`` (+91.8 ps in the base from
``addr_q[5]``, -142.4 ps fixed from ``addr_q[2]``)::

                 base, from addr_q[2] (+148.6 ps)   fixed, from addr_q[2]
  addr_q[2]/QN   3 loads, 2.5 fF, 142.5 ps          6 loads, 20.6 fF, 288.3 ps
  _33625_ (INV)  43.5 ps                            71.1 ps
  fix's gates    none                               INV 17.6 + OA21 25.7 + OAI211 27.4 ps
  OA332, AO32    174.0 and 157.2 ps                 168.7 and 165.0 ps

So the odd banks' second wires cost little there. The delta's bank select
loads the captured address bits' own outputs, and the three gates on the old
data input add 71 ps. The odd ``op_valid`` ends lose their margin on the
override of ``addr_q[10]`` for the range decode, whose spare inverter, NOR2,
NAND2 and NOR2 put the decoded bit about 120 ps after the flop's own.

Try 5 rewrote the delta accordingly (not committed; ``eco/pair_delta.sv`` is
that of try 1):

- a buffer beside each control flop of the register core that the delta
  reads, so that its own net gains one short branch;
- one gate on each old data input: an AO21 whose B pin takes the old value,
  for the 16 ``rdata`` bits (after two OA22 and an OAI211 with paired inputs)
  and the four odd ``op_valid`` bits;
- the range override as one AO21 with ``addr_q[10]`` on its B pin and the
  other seven literals of the range on its A pins.

It mapped to 172 gates (21 AO21, 62 BUFx4, 32 OA22, 17 OAI211, 16 NAND2,
16 NOR2, 8 INV) and changed 339 nets. The first route left 11 violations on
M2 between new wires and held ones at three spares in bank islands; with
those three spares avoided it routed clean. Sign-off's slack check read
+19.3 ps of setup and +14.9 ps of hold, and the bound::

  setup func SS, coupling x2: worst slack -199.5 ps, total -4430.0 ps, 64 endpoints below zero

The worst ends are odd ``op_valid`` and bank 2's ``res_rdata[0]``, from
``write_q`` through the range override: the core islands' 30 BUFx4 were
taken, so ``write_q``'s buffer went 20 um away, and the override's output
arrived at 888 ps against 631 ps for ``addr_q[10]`` in the base, where the
base has +74.2 ps at the bound on that end. The core islands also hold only
10 AO21, so 11 joins came from bank islands up to 30 um from their flops
(``rdata[25]``, -195.4 ps).

Limit
-----

The bound stays a listed miss (``signoff/pending``) with the figure of try 1,
-142.4 ps; the fixed top is that of try 1. What limits it is the override of
``addr_q[10]``, which the delta needs so that the base decodes a pair read as
the even session's drop-count read. It must combine the seven other literals
of the range with ``addr_q[10]``: two gate levels and the join put the
decoded bit at least about 100 ps after ``addr_q[10]``'s own arrival (an
estimate from the gate delays of try 5, not a run), and the base's paths
from that bit into the banks' read data have 74.2 ps at the bound. No
choice of spares on this base closes that. Closing it needs a base with more
margin on the range decode into the banks, or a register that holds the pair
decode from the capture of the command, which the RTL change would need too.

Where a rebuilt base could find that margin: the base's path from
``addr_q[10]`` to ``g_bank[2].u_bank.res_rdata[0]`` at the bound (+74.2 ps)
runs through SRAM-flavour cells, a BUFx2 of 117.0 ps and the final AO32x1 of
215.4 ps into the flop, and through a hold buffer (HB1xp67, 44.9 ps) that
the repair used as a buffer. Faster flavours or sizes there are a change of
the base layers, which the metal-only fix may not make, so they belong to
the base's closure, with a margin at the bound on this decode that the
override can spend. A what-if in static timing only, on the try 1 layout at
the bound (``sta`` with a scratch copy of the project's flat timing script that
runs the what-if after loading the design, ``replace_cell``
of each SRAM- or RVT-flavour data cell on the failing paths by its LVT twin,
in four rounds, no placement or wiring change and leakage and hold not
judged), swapped 102 base cells and read::

  start worst -142.4 ps
  round 0: 64 swaps, worst -83.2 ps
  round 3: 6 swaps, worst -62.3 ps

after which the odd ``op_valid`` and the banks' ends passed and only
``rdata[16]`` to ``[29]`` stayed below zero (-62.3 ps at ``rdata[18]``),
where the delta's own load on the captured address and its three gates on
the old input lie. So the override's loss fits within what faster base cells
give, and a base closed with that margin, with core islands that hold a
buffered single-join delta, is the next attempt. It is an estimate, not a
layout.

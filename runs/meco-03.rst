DROPS_PAIR fix: a pair flag taken with the command
==================================================

Run meco-02 left the fixed top 142.4 ps short of the crosstalk bound (flat
setup at SS with coupling doubled) and named the limit: the delta forced
``addr_q[10]`` to 0 after the flop for a pair read, by joining the other seven
literals of the range, and the base has 74 ps at the bound on the paths from
that bit into the banks. This run moves that work to the command's side of
the capture. The RTL change (``eco/pair_rtl.patch``) now takes a pair read
as the drop-count read of the even session: bit 10 of the command's address
is cleared on its way into ``addr_q``, and a flag ``pair_q`` is taken beside
it. The base then decodes the pair with its own logic, and no new gate
stands between the captured address and the banks.

Each step was judged as before: ``signoff run
signoff/msa_top_900_meco.toml --only slack,electrical`` with its own
``--out``, then the project's flat timing script at the bound (func, SS,
coupling x2, with the list of ends below 40 ps), on the same extraction.

The change
----------

RTL (``msa_reg_core``, the patch on the 1.2 sources):

- ``cmd_pair`` decodes the command word (0x2400 + s, s even, a read). On
  the take (IDLE and the request seen) ``addr_q`` gets the command with bit
  10 cleared for a pair, and ``pair_q`` gets ``cmd_pair``. ``pair_q`` runs
  on the ungated clock, since the spare flop that carries it is a sink of
  the free tree. A take while the clock gate is shut is taken again on the
  edge that leaves IDLE, which the gate passes.
- The decode, the bank access and the clear are those of 1.2: a pair is a
  drop-count read of the even session as far as they see.
- In WAIT, with the request seen, init done and ``pair_q``, the odd bank's
  valid is set beside the even one.
- When the even bank of a pair completes, the upper half of ``rdata`` takes
  the OR of what it takes anyway (0 for a drop-count read) and the count of
  the odd bank beside the even bank that completed. Only a pair's two banks
  have an operation, so no address select is needed there.

The delta (``eco/pair_delta.sv``, ``eco/pair_binding.txt``):

- Command side: the range and write literals come from the command's own
  flops in the front end (the crossing's paths have a 1,111 ps bound and
  more than 500 ps of slack), bit 10 is cut from the B1 pin of the take
  multiplexer of ``addr_q[10]`` and ANDed with the range's other literals,
  and the pair flag's spare flop takes ``take ? pair : flag`` from the
  base's own take net.
- Pair flag: spare flop ``spare_core_1_83`` (SDFHx1, core_clk, on its scan
  chain), about 7 um from ``addr_q[10]``; its farthest new gate is 31.2 um
  away.
- Operation valids: each odd ``op_valid`` has an AO332 at its D whose C term
  sets it, with C2 = WAIT out of reset. The delta replaces C1, the inverter
  of the set term, by a NAND of the same net and the pair's start term
  (OAI22 with paired inputs). The valid's old data input, which carries the
  clear from the sweep slot, keeps its wiring.
- Read data: per bit, two OA22 and an OAI211 give the odd bit; the old data
  input passes one OA21x2 whose B pin takes a tie-high of the base.
- Isolation: each base flop that the delta reads in the register core gets
  an inverter beside it, and each far bank input a buffer beside its flop.

Steps
-----

=====  ==============================================================  ==========  ===========  ==================
step   change                                                          setup SS    electrical   bound, SS x2
=====  ==============================================================  ==========  ===========  ==================
a      pair flag and bit 10 from the D nets of the captured command;   +57.2 ps    5 slew pins  -130.1 ps, 20 ends
       joins at the valids' and ``rdata``'s D
b      decode from the command's flops; no address select on           +54.2 ps    pass         -167.7 ps, 32 ends
       ``rdata``; inverters beside the core flops
c      as b, the even banks' completion buffers held beside their      +53.9 ps    pass         -35.6 ps, 11 ends
       flops (``eco/pair_choices.txt``)
d      valids set through C1 of their AO332; OA21 joins on ``rdata``   +56.2 ps    pass         -22.1 ps, 1 end
e      as d, C1 gate an OAI22 beside the AO332; start term left to     -11.6 ps    pass         -361.6 ps, 4 ends
       mapping
f      as e, start term written gate by gate                           +54.1 ps    pass         +9.4 ps, PASS
g      as f, the OA21's constant from a base tie-high (below)          +54.1 ps    pass         +9.4 ps, PASS
=====  ==============================================================  ==========  ===========  ==================

- a: the D nets of ``addr_q`` arrive late (the take net is a buffer tree of
  over 100 loads, about 900 ps after the clock), and the spare flop sits on
  the free tree, 70 ps earlier than the gated one, so the flag missed by
  55 ps and bit 10 by 27 ps. The upper ``rdata`` ends lost their margin on
  the address select of the odd half (NOR2 cells driving 20 to 33 fF across
  islands), and bank 5's read data drove a wire of over 30 um unbuffered.
- b: the completion buffer of bank 6 took a spare 50 um from its flop, since
  the read data's buffers had taken the nearer ones, so the base's own paths
  from that flop slowed by over 100 ps (``rdata[0]`` and ``state`` failed
  too). ``scripts/meco_delta.py`` now keeps a spare that a choice holds from
  every other gate.
- c: left the odd valids, whose nearest spares are 17 um away so that the
  join at D doubles back on the sweep slot's path (base margin 80 ps on
  ``op_valid[5]``), and the ``rdata`` joins (inverter and OAI211xp5: 72 ps
  and a slow slew into the flop).
- d: only ``op_valid[1]``, from ``init_done`` through the set term, with the
  NAND2 26 um away.
- e: mapping spread the start term over four islands, with OAI211xp5 cells
  driving up to 23 fF (803 ps slew).
- f, g: the bound passes. The worst ends of the register core at the bound
  are ``op_valid[1]`` +23.7 ps and ``rdata[23]`` +38.2 ps; the worst end
  overall is the slices' +9.4 ps, as in the base.

Step f took the OA21's constant from the island's own tie-high cell. The
sign-off command's frozen figures then counted ``cells_added`` 2: the two
tie-high cells had no net in the base and gained one. Step g takes the
constant from ``_52827_``, a tie-high of the base 24 um from the core
islands whose net had no load, so no cell changes its connections from none.
The mapping sees the constant as a port and buffers it to six loads a gate
(4 BUFx4), which costs spares but no timing.

Result
------

The figures of the fixed top below are from step g, the layout that make
builds from these files.

- Spares used: 207 (77 BUFx4, 27 INVx2, 18 NAND2, 12 NOR2, 2 OA211,
  17 OA21, 32 OA22, 16 OAI211, 5 OAI22, 1 SDFHx1); 0 cells added, removed,
  moved or resized. The assignment with each spare's distance to its
  farthest load is ``build/grade900/msa_top_meco/layout/reports/assignment.csv``;
  the longest is 155.3 um, the buffer beside a read data flop of bank 7 to
  its OA22 in the register core's islands; the far inputs' buffers stand
  beside their flops and drive the long way by design. The longest of any
  other gate is 52.2 um, the inverter beside ``u_sweep.init_done``.
- Nets changed and rerouted: 376 of 376.
- Masks changed: M2 to M7 and V1 to V6 (``make grade900-meco-layers``),
  M1 and the base layers not.
- Equivalence with the synthesized patched RTL: passed, with the flag's
  spare flop matched to ``pair_q``.
- DROPS_PAIR mutants (``eco/pair_mutants.list``, 22): all caught. A mutant
  that dropped ``init_done`` from the start term survived and was taken out
  of the list: ``init_done`` rises once after a core reset and stays, and
  WAIT is reached only with it set, so that mutant does not change the
  design's behaviour.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/msa_top_900_meco.toml --record`` on the layout of step
g: SIGNOFF PASS, 30 passed (antenna, rebuilt, faults and record not
applicable), 1,098 s of checks. Its figures went into ``runs/signoff.csv``::

  setup_slack_ns=0.054109 hold_slack_ns=0.013985 power_mw=241.16
  bench_drop_sweep_cycles=27625 bench_pair_access_cycles=5 bench_latency_cycles=10
  goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 376 (at most 376)
  ir: VDD 1.224 % (8.57 mV), VSS 1.1454 % (8.02 mV)

The project's checks of the fixed top (``make grade900-meco-check-NAME``),
on that run's netlist and extraction with ``msa_slice_900``:

=================  ===========================================================
check              result
=================  ===========================================================
slvt               0 SLVT instances
floorplan, spares  clean; 1,830 spares recorded, 1,830 in place, 0 faults
skew               core_clk 68.3 ps at SS, 37.6 ps at FF, over 19,427 flops
flat-timing        func SS +43.2 / +36.3 ps, func FF +305.7 / +13.3 ps,
                   shift SS +706.7 / +36.3 ps, shift FF +936.6 / +13.3 ps
                   (setup / hold)
crosstalk          func SS x2 setup +9.4 ps; func FF x0 hold +7.9 ps;
                   shift SS x2 +658.8 ps, shift FF x0 +7.9 ps: PASS
scan               8 chains traced and matched
xprop-final        PASS (netlist, seed 1)
power-ratio        idle 2.8693 mW against 33.6960 mW at full load, 8.5%
=================  ===========================================================

Paths through the new logic (``make grade900-meco-paths``, the sign-off
extraction, no coupling factor): the worst setup ends at SS are
``op_valid[1]`` +161.9 ps, ``op_valid[5]`` +172.8 ps and ``rdata[23]``
+182.5 ps; the flag's flop has +730.6 ps from the register core and
+538.7 ps on the crossing from the command's flops, and ``addr_q[10]``'s
new input +718.9 ps. The worst hold ends at FF are the flag flop's scan
output into the next chain element, +48.5 ps, and ``rdata[30]`` +53.4 ps.
The masks are those listed above.

CI (``.ci/run`` in a clean clone of 1abcade, with an empty HOME): 19 passed,
0 failed, in 934 s, with the fixed top's lock, design and bench and the 22
DROPS_PAIR mutants.

DROPS_PAIR as a metal-only fix on the 900 MHz base
==================================================

The fix is the delta of ``eco/pair_delta.sv`` on named nets of the routed
base (``eco/pair_binding.txt``), mapped onto the spare types alone, with each
gate on a spare in place. Make runs it as stages 7_1_meco_edit (spares
connected, changed wires taken out), 7_2_meco_route (the changed nets routed
in a scratch session with every other net held as special wires) and
6_final (their wiring spliced into the edit, which stops on any other
difference from the base). Each attempt was judged on ``signoff run
signoff/msa_top_900_meco.toml --only slack,electrical`` (or ``timing``) with
its own ``--out``.

Equivalence
-----------

Before any routing, the edited netlist was proved equal to the synthesized
patched RTL with the equivalence checker (scan held off, scan outputs left
out): ``Verdict: EQUIVALENT`` in 11 s. The same job on the unpatched base
ended without a proof (exit 2), as it should. Only the loads of the inverted
``addr_q[10]`` in the range decode move to the delta. A load that forms the
descriptor address also reads ``addr_q[10]``, but only where the address is a
descriptor one, which a pair address never is, so it stays on the flop, and
the proof confirms it.

Attempts
--------

=====  =============================================================  ============  ===========
try    assignment and mapping                                         setup SS      slew pins
=====  =============================================================  ============  ===========
1      108 cells mapped for area, each gate at the mean of all that   -235.2 ps     not read
       it connects to
2      placed from the outputs back, the registers counted four       -206.6 ps     not read
       times
3      each gate at the pins that it takes over, or at the gates      -22.4 ps      not read
       that it feeds
4      as 3, tapping the nearest buffered copy of a base net, and     -6.6 ps       34
       three gates held to other spares
5      at most six loads a gate (120 cells, 15 buffers), least wire   -107.9 ps     10
       to every connection
6      as 3 with the buffered mapping                                 -17.0 ps      28
7      as 6, gates that read two banks at the base's read             -91.4 ps      10
       multiplexer
8      as 6, each of 40 far inputs buffered beside its flop (161      pass          pass
       cells), on a base with 16 spare buffers a bank
=====  =============================================================  ============  ===========

- Try 1 put the inverter on each old ``rdata`` data input in a coverage
  island 25 um from its register, and the old multiplexer's last gate, an
  OAI22xp33, took 258 ps to drive it.
- Tries 2 and 3 showed the same with a milder pull, then the read data of
  bank 7 on its weak flop output, newly wired to the register core.
- Try 4 ended on the range decode (write_q to op_valid[3]), mended by holding
  the pair decode beside the ``addr_q[10]`` decode, and on slew: one gate of
  the finish term drove 17 loads, and five flop outputs of bank 7 drove a
  second wire of 70 to 120 um.
- Tries 5 and 7 placed gates between the banks and the register core, which
  lengthened the finish term's way out and back.
- Try 8 needed a spare buffer beside each far flop, which the first spare
  plan lacked: the bank islands ran short of buffers and the core islands of
  buffers and NOR2. The plan got 16 buffers a bank and a core part of twice
  the new delta, and the base was rebuilt (run spares-02). On that base the
  nearest rule of try 6 passed slack and electrical with no gate held.

The spares of the fix
---------------------

From ``build/grade900/msa_top_meco/layout/reports/delta.txt``::

  meco-delta: 161 gates on spares, 312 nets changed, 22 base pins moved
  meco-delta: AO21x1_ASAP7_75t_L 5 used of 90
  meco-delta: BUFx4_ASAP7_75t_L 54 used of 162
  meco-delta: INVx2_ASAP7_75t_L 25 used of 232
  meco-delta: NAND2x1_ASAP7_75t_L 8 used of 44
  meco-delta: NOR2x1_ASAP7_75t_L 18 used of 88
  meco-delta: OA211x2_ASAP7_75t_L 2 used of 16
  meco-delta: OA21x2_ASAP7_75t_L 16 used of 44
  meco-delta: OA22x2_ASAP7_75t_L 16 used of 128
  meco-delta: OAI211xp5_ASAP7_75t_L 17 used of 54

The longest way from a spare to its loads is 147 um, from the buffers beside
bank 3's read data flops to the register core, which is the wire that the
buffers are there to drive. The splice and the spare check::

  nets changed               312
  nets whose wiring differs  312
  components changed         0
  check-spares: 1830 spares recorded, 1830 in build/grade900/msa_top_meco/layout/6_final.def, 0 faults

Masks
-----

The two GDS files, flattened and compared layer by layer
(``make grade900-meco-layers``)::

  layer/datatype      XOR area um2  polygons
  20/0                      7.1221      6474     M2
  21/0                      0.3055       943     V1
  25/0                      0.6137      1894     V2
  30/0                     23.6333      4692     M3
  35/0                      0.4298       995     V3
  40/0                     27.7968      3451     M4
  45/0                      0.4118       715     V4
  50/0                     98.0077      2338     M5
  55/0                      0.4024       524     V5
  60/0                     31.7668      1061     M6
  65/0                      0.1853       181     V6
  70/0                     46.9034       267     M7

Twelve masks change, M2 to M7 and V1 to V6. M1, the vias to the cells and
every layer below stay, as do M8, M9 and the supply straps. The router was
free to use every signal layer for the 312 nets. Keeping the fix off M6 and
M7 would save four masks and was not tried.

Paths through the fix
---------------------

Every path through an output of the 161 spares, timed on the sign-off
netlist and extraction of the fixed top, one session a corner
(``make grade900-meco-paths``), worst endpoints first::

  corner SS, 161 spare outputs
  setup: 420 endpoints, slack (ps) and endpoint
      54.7  u_reg_core.rdata[23]$_DFFE_PP_/D
      63.1  u_reg_core.rdata[28]$_DFFE_PP_/D
      66.2  u_reg_core.op_valid[1]$_DFFE_PP_/D
  hold (SS): 135.6 ps at u_reg_core.rdata[28]
  corner FF: setup 589.3 ps at u_reg_core.rdata[28], hold 57.5 ps at u_reg_core.rdata[16]

Sign-off and checks
-------------------

``signoff run signoff/msa_top_900_meco.toml`` (once with ``--record``, then
again on the same layout, whose record check passed 24 of 24)::

  PASS  frozen   6 of 6 items passed   (ports, pins, pin_order, outline, clock_tree, base_layers: 0 changes)
  PASS  goals    9 of 9 items passed   (cells 0 added, 0 removed, 0 moved, 0 resized; 312 nets rerouted, at most 312; drop sweep 27625, at most 72000)
  PASS  equiv    6 of 6 items passed
  SIGNOFF PASS msa_top_900_meco: 31 passed; not applicable: antenna, rebuilt, faults

Setup at SS +55.8 ps, hold +15.0 ps, IR drop 1.224% (VDD). The project's
checks on the fixed top with ``msa_slice_900``: SLVT count 0, floorplan and
scan rules clean, every spare at its inserted cell and place, four-state
reset pass, scan shift through all eight chains, skew 68.3 ps at SS and
37.2 ps at FF, flat timing +43.2 ps setup and +13.4 ps hold, idle power 8.5%
of full load (2.87 against 33.68 mW), the 19 ``DROPS_PAIR`` mutants caught.
The crosstalk bound fails at SS, -142.4 ps (run meco-02). The fixed top's
hand-off views were not made: ``make handoff`` still ships the base top of
the 900 MHz grade.

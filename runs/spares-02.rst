900 MHz base with spare cells: closure steps
============================================

Four changes took the base from the first spares run (run spares-01) to the
base that the fix starts from. Each was judged on ``signoff run`` of the
level that it touched.

Spare flops on the free clock at the top
----------------------------------------

The top's equivalence check left the next states of the 23 spare flops on
gated clocks undecided. At the top a spare flop now takes the clock of the
nearest register of its unit ahead of that register's clock gate
(``free_clock`` in ``flow/spares.tcl``, set by ``spare_free_clock`` in the
level's settings), and the register core's islands take the clock of their
own registers, not of the nearest register of any unit. The top's
equivalence check then passed (6 of 6 items).

The same rule in the slice moved the tree's memory clock buffers, and the
slice's IR drop rose to 0.715% on VDD at ``clkbuf_memory_0`` against the
0.6% limit::

  fail drop/VDD: 0.71529 % (at most 0.6), 5.01 mV at clkbuf_memory_0 (24.624, 61.29)

The slice's spare flops therefore keep the clock of the nearest register,
gated or not. Its equivalence check proves them there, and its drop went
back to 0.565%.

Port buffer repair
------------------

In the run with the free clock, the tree step stopped with ODB-0370: the
top's repair of bare port loads wanted to move a spare flop's scan enable
onto the port buffer, and the flop was already held. The spare flops are let
go around that repair and held again after it (``flow/cts_top.tcl``).

Register core islands sized to the buffered delta
--------------------------------------------------

The first mapping of the ``DROPS_PAIR`` delta (108 cells) had single gates
with 17 loads across the core islands, which broke the slew limit, and bank
flops of banks 3 and 7 too weak to drive their read data a second time to
the register core (run meco-01). The delta now limits every gate to six
loads and buffers each of its 40 far inputs beside its flop, which maps to
161 cells, 54 of them buffers. The core islands hold twice the 121 cells that
stand in the core (252), each bank's islands 16 buffers, and two of the six
coverage islands went, which keeps the total near the plan's 1,600.

Figures
-------

The final base is commit 42eba6f's spare plan, signed off with ``signoff
run signoff/msa_top_900.toml --record`` (SIGNOFF PASS, 30 passed) beside the
slice's run of the same slice as in run spares-01 (SIGNOFF PASS, 29 passed).

=====================================  ================  ================  ================
figure                                 1.3 (release-05)  spares-01         final base
=====================================  ================  ================  ================
slice setup SS, hold FF                +46.5, +11.5 ps   +42.8, +10.4 ps   +42.8, +10.4 ps
slice IR drop, worst rail              0.565%            0.565%            0.565%
slice spare and tie cells              none              280 and 48        280 and 48
top setup SS, hold FF                  +54.1, +13.2 ps   +68.7, +14.8 ps   +61.5, +14.9 ps
top IR drop, worst rail                1.22%             1.22%             1.22%
top own cells                          38,943            40,610            40,738
top spare and tie cells                none              1,430 and 250     1,584 and 246
top standard-cell area                 5,713.0 um2       5,923.4 um2       5,899.3 um2
top placed utilization (spine)         40.7%             42.0%             42.1%
top equivalence                        pass              23 undecided      pass, 8,049 registers
full-load power of the top             240.77 mW         240.97 mW         241.07 mW
=====================================  ================  ================  ================

Coverage of the final base (``make grade900-spare-coverage``, spares and
tie cells counted together), as the Manhattan distance from each register to
the nearest island's centre:

=========  ======  ============  ====  =======  ========
level      spares  islands       mean  95%      largest
=========  ======  ============  ====  =======  ========
slice      328     8             16.8  29.1 um  35.3 um
top        1,830   39            9.7   19.2 um  26.8 um
=========  ======  ============  ====  =======  ========

Free spares within 10 um of the unit's registers, by type, at the top (from
``build/grade900/msa_top/layout/reports/spare_coverage.txt``)::

  unit   AO21 AO221 AO22 AOI211 AOI21 AOI22 BUFx4 HB1 INV NAND2 NOR2 OA211 OA21 OA22 OAI211 OAI21 OAI22 SDFH total
  bank0    43     8  195      6    12    46    84  15 128    25   58     9   35   74     41    11    25   11   826
  bank1    36    10  198      5    11    46    68  13  98    18   35     5   17   51     20    11    27   10   679
  bank2    30     8  166      4     9    37    48   9  70    13   20     5    4   34      6    11    20    7   501
  bank3    36    11  195      4     9    44    56   9  78    15   22     7    5   40      7    13    25   10   586
  bank4    42     7  189      6    12    44    78  14 112    23   49     8   27   68     33     9    26   10   757
  bank5    37     9  193      5    11    44    59  11  80    14   24     6    6   46      9    11    26    9   600
  bank6    32     9  177      3     7    38    53   7  72    11   18     5    4   37      6    10    22    9   520
  bank7    25     7  134      2     5    27    45   4  55     7   14     4    2   28      4     6    16    7   392
  core     28     2  103      6    11    28    61  15  93    22   53     6   38   58     43     4    14    4   589

A bank's registers spread over much of the spine's height, so the islands
of other banks and the register core count toward each bank too. Bank 7's
KEEP logic (81 cells on spare types, 35 of them AO22) fits within its reach.

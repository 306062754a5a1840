Own cells of the 900 MHz slice in releases 1.3 and 1.4
======================================================

The routed 900 MHz slice of release 1.4 (commit 1abcade) has 12,979
standard cells other than fill and tap cells, against 14,399 in release 1.3
(commit 1a5f60d). The 1.4 figure includes the 280 spare cells and 48 tie
cells of the spare islands, as the table of run spares-01 gives it
(12,979 (328)). Without them the 1.4 slice has 12,651 own cells, so its own
logic is 1,748 cells smaller, and the spares make up 328 of that.

What was read and run
---------------------

- Release 1.4: the layout of run release-07, the clean rebuild of 1abcade,
  read as it stands.
- Release 1.3: no routed 1.3 slice was kept, so we built it again in a fresh
  clone of 1a5f60d with an empty build folder, with
  ``make grade900-finish-slice THREADS=4 PNR_THREADS=4`` (88 s). This
  rebuild gave 14,399 own cells and 2,009.5 um2 of standard cells, the
  figures of run release-05.
- Cells were counted with ``scripts/cell_types.py``, on ``6_final.v`` and
  ``3_place.v`` and on the COMPONENTS and NETS sections of every stage's
  DEF. Fill cells (``FILLER*``), tap cells (``TAPCELL*``), the six memories
  and every instance named ``spare_*`` are left out. Both readers give the
  same counts where a stage has both files.
- The stage logs ``1_2_scan`` to ``6_final`` and the reports of both builds.

The cell area of 1.4 is 1,946.9 um2 own and 34.9 um2 of spares, 1,981.7 um2
in all.

Cause
-----

Both builds start from the same synthesized netlist (``synth.v`` is
byte-identical) and run the same flow apart from the spare islands. The
settings ``scan_order_by_tree 1`` and ``hold_pad_met_ends 0`` of the slice
are already in 1a5f60d (run grade900-02), so both releases order the
chains down the tree and repair hold at missed ends only. Through placement
the own cells are the same in number and type at every stage (table below).
The timing-driven global placement builds the same 1,309-cell tree on
``scan_en`` in both, with the same instances, mostly pairs of
``INVxp33_ASAP7_75t_SRAM``.

The spares are placed after global placement and held, and detailed
placement then moves own cells off their sites. In the 1.4 slice 556 placed
instances stand at another place or orientation than in 1.3, with a total
displacement of 2,817.6 um against 2,698.4 um. The eight spare flops join
the chains and the clock tree, which in 1.4 has 2,871 sinks and 192 clock
buffers against 2,863 and 194.

The whole difference arises in the clock tree stage (``4_cts``). The repair
after the tree starts from another point in 1.4 and takes another path.
From the iteration table of the setup repair in each ``4_cts.log``:

=====================================  =====================  =====================
setup repair after the tree            1.3                    1.4
=====================================  =====================  =====================
start: WNS, TNS, failing ends          -33.2 ps, -68.2 ps, 2  -25.9 ps, -40.6 ps, 2
after sizing and one buffering step    +22.9 ps, -3.8 ps, 1   +47.6 ps, 0 ps, 0
logic rebuild that follows             taken back             kept (87 cones)
buffers removed in all                 141                    1,921
buffers inserted in all                693                    789
end of the repair: WNS                 +38.7 ps               +47.9 ps
=====================================  =====================  =====================

In 1.3 one end (``u_pipe_gate.u_icg/ENA``) still failed after the first
buffering step, the logic rebuild was taken back, and the next buffering
step removed 10 more buffers. In 1.4 every end met after the first
buffering step, the rebuild was kept, and the next buffering step removed
1,800 buffers.

Most of them were on the scan enable tree. The func constraints hold
``scan_en`` at 0, so no timed path runs through that tree, and the repair
is free to rebuild it. Traced from ``scan_en`` through buffers and inverters
(``--tree scan_en``), the 1.4 repair took 1,198 cells out of the tree (1,189 of them ``INVxp33_ASAP7_75t_SRAM``) and put 113 in
(105 ``BUFx3_ASAP7_75t_R``). The 1.3 repair took 4 out and put in 446 more
``INVxp33_ASAP7_75t_SRAM``. At the end the tree has 1,756 cells in 1.3 and
237 in 1.4, which accounts for 1,519 of the 1,748 cells. The other 229 are
209 inverters, 81 HB cells, 2 clock inverters and 2 logic gates fewer and
65 BUF cells more, spread over the design.

The drop is therefore not a change of the logic. The spare islands shift the
placed design enough that the repair after the tree takes another path, and
on that path it removes the inverter pairs that global placement had put on
the scan enable net. The own-cell count of the slice swings by some 1,500
cells with that path, so it says little about the design from one build to
the next. Run spares-01 put the drop down to the repair taking out about
1,200 inverters that it had added in 1.3. In fact global placement built
them in both releases, the 1.4 repair removed them and the 1.3 repair added
446 more.

The flow's reports after the tree give setup +34.7 ps and hold +14.6 ps in
1.3, and +47.4 ps and +14.7 ps in 1.4. Both slices are signed off (runs
release-05 and release-07).

Cell ledger by stage
--------------------

Counts from the stage logs, in cells. The 45 cells that the 1.4 tree stage
loses beyond them are counted in no log line. The logic gates number 8,147
before and after that stage, so they were buffers or inverters, and we take
them to have gone with the 87 rebuilt cones. In the same way the 1.3 global
route stage gains 2 logic gates with its 8 rebuilt cones.

=============================================  ======  ======  ==========
step                                           1.3     1.4     difference
=============================================  ======  ======  ==========
placed own cells (``3_place``)                 13,410  13,410  0
clock tree buffers                             +194    +192    -2
memory clock buffers                           +6      +6      0
repair of slew and fanout after the tree       +7      +5      -2
setup repair, buffers removed                  -141    -1,921  -1,780
setup repair, buffers inserted                 +693    +789    +96
logic rebuild (87 cones in 1.4)                0       -45     -45
hold buffers after the tree                    +207    +171    -36
after the tree (``4_cts``)                     14,376  12,607  -1,769
global route stage: repairs and hold buffers   +23     +42     +19
ECO stage: hold buffers                        0       +2      +2
routed (``6_final``)                           14,399  12,651  -1,748
=============================================  ======  ======  ==========

The global route stage of 1.3 adds 5 buffers for slew, 16 for setup and 13
for hold, removes 13, and its 8 rebuilt cones add 2 gates. That of 1.4 adds
13 for slew and 29 for hold.

Counts by stage
---------------

Own cells by group at each stage, 1.3 against 1.4. Inverters include the
clock inverters, HB counts the ``HB1`` to ``HB3`` cells, and the scan
enable tree is every buffer and inverter fed from ``scan_en``. The stages
through ``2_2_stitch`` and ``5_1_grt`` are read from their DEF alone.

==========  =============  =========  =========  =============  ===============  =============  ======
stage       inverters      BUF        HB         other          own cells        scan enable    spares
==========  =============  =========  =========  =============  ===============  =============  ======
1_2_scan    2,995 / 2,995  8 / 8      0 / 0      8,021 / 8,021  11,024 / 11,024  0 / 0          0
2_1_gplace  4,498 / 4,498  403 / 403  67 / 67    8,021 / 8,021  12,989 / 12,989  1,309 / 1,309  0
2_2_stitch  4,498 / 4,498  403 / 403  67 / 67    8,020 / 8,020  12,988 / 12,988  1,309 / 1,309  328
3_place     4,498 / 4,498  697 / 697  68 / 68    8,147 / 8,147  13,410 / 13,410  1,309 / 1,309  328
4_cts       5,131 / 3,289  632 / 812  466 / 359  8,147 / 8,147  14,376 / 12,607  1,751 / 224    328
5_1_grt     5,130 / 3,289  638 / 813  482 / 400  8,149 / 8,147  14,399 / 12,649  1,756 / 237    328
5_2_route   5,130 / 3,289  638 / 813  482 / 400  8,149 / 8,147  14,399 / 12,649  1,756 / 237    328
5_3_eco     5,130 / 3,289  638 / 812  482 / 403  8,149 / 8,147  14,399 / 12,651  1,756 / 237    328
6_final     5,130 / 3,289  638 / 812  482 / 403  8,149 / 8,147  14,399 / 12,651  1,756 / 237    328
==========  =============  =========  =========  =============  ===============  =============  ======

The spares column counts the 1.4 spare and tie cells, which 1.3 does not
have. The scan enable tree of the routed slices by cell type:

======================  =====  ===  ==========
master                  1.3    1.4  difference
======================  =====  ===  ==========
INVxp33_ASAP7_75t_SRAM  1,691  51   -1,640
BUFx3_ASAP7_75t_R       50     145  +95
BUFx2_ASAP7_75t_SRAM    0      9    +9
INVx2_ASAP7_75t_L       0      9    +9
BUFx2_ASAP7_75t_L       0      5    +5
INVx1_ASAP7_75t_L       4      8    +4
HB1xp67_ASAP7_75t_SRAM  3      5    +2
INVxp33_ASAP7_75t_L     3      1    -2
INVxp67_ASAP7_75t_SRAM  2      1    -1
BUFx3_ASAP7_75t_SRAM    2      2    0
HB1xp67_ASAP7_75t_L     1      1    0
----------------------  -----  ---  ----------
total                   1,756  237  -1,519
======================  =====  ===  ==========

The tables are made with, for example::

  python3 scripts/cell_types.py REL13/6_final.v REL14/6_final.v --label 1.3 --label 1.4
  python3 scripts/cell_types.py REL13/4_cts.def REL14/4_cts.def --by family
  python3 scripts/cell_types.py REL13/6_final.v REL14/6_final.v --tree scan_en

where REL13 and REL14 stand for ``build/grade900/msa_slice/layout`` of each
build.

Not checked
-----------

- The rebuilt 1.3 slice was not run through sign-off, and it was compared
  with run release-05 only by its cell count and area, since that run's
  netlist is not kept.
- Which effect of the spares tips the repair was not isolated: the own cells
  moved by detailed placement, the eight more clock sinks and chain cells,
  or the held spares during the repair. No 1.4 slice without spares was
  built.
- The repair's reasons for adding 446 inverters to a net held constant in
  1.3, and for taking back the rebuild there, were not traced beyond the
  log's figures.
- The top was not examined (40,738 own cells in 1.4 against 38,943, spares
  included in the 1.4 figure as in the slice).
- Holding the scan enable tree from global placement on, which might keep
  the count steady between builds, was not tried.

Counts by master
----------------

Every cell type of the two routed netlists, ``6_final.v``, fill, tap,
memories and spares left out, sorted by the size of the difference.

==========================  =====  =====  ==========
master                        1.3    1.4  difference
==========================  =====  =====  ==========
INVxp33_ASAP7_75t_SRAM       4440   2675       -1765
AO32x1_ASAP7_75t_SRAM        2157   2682        +525
AO32x1_ASAP7_75t_L            324      9        -315
AO32x1_ASAP7_75t_R            248     24        -224
HB1xp67_ASAP7_75t_L           159      3        -156
SDFHx1_ASAP7_75t_SRAM        2699   2803        +104
BUFx6f_ASAP7_75t_SRAM           9    108         +99
BUFx3_ASAP7_75t_R              77    155         +78
HB1xp67_ASAP7_75t_SRAM        238    316         +78
BUFx2_ASAP7_75t_SRAM           28     98         +70
AND2x2_ASAP7_75t_SRAM         176    241         +65
BUFx3_ASAP7_75t_L              60      1         -59
SDFHx1_ASAP7_75t_R             64      7         -57
AND2x2_ASAP7_75t_R             75     20         -55
INVx1_ASAP7_75t_L              83     30         -53
SDFHx1_ASAP7_75t_L             53      2         -51
BUFx6f_ASAP7_75t_L             38      0         -38
BUFx5_ASAP7_75t_SRAM           13     46         +33
OR2x2_ASAP7_75t_L              38      9         -29
BUFx3_ASAP7_75t_SRAM           24     51         +27
INVxp33_ASAP7_75t_L            32      6         -26
AO221x1_ASAP7_75t_SRAM         23     48         +25
BUFx4_ASAP7_75t_R              23      0         -23
AND4x2_ASAP7_75t_SRAM          11     32         +21
INVx2_ASAP7_75t_SRAM           42     63         +21
AND2x2_ASAP7_75t_L             24      4         -20
AO332x1_ASAP7_75t_SRAM        108    127         +19
BUFx4_ASAP7_75t_SRAM           73     92         +19
OAI21xp33_ASAP7_75t_SRAM       16     34         +18
AO221x1_ASAP7_75t_R            23      7         -16
OAI21xp33_ASAP7_75t_L          16      0         -16
OR3x1_ASAP7_75t_L              45     29         -16
AND4x1_ASAP7_75t_R             26     11         -15
NOR2x1_ASAP7_75t_L             16      1         -15
AND4x1_ASAP7_75t_L             18      4         -14
BUFx2_ASAP7_75t_L              19      5         -14
INVxp67_ASAP7_75t_L            20      6         -14
OA211x2_ASAP7_75t_L            14      0         -14
OR2x2_ASAP7_75t_SRAM           98    112         +14
BUFx2_ASAP7_75t_R              18      5         -13
INVx2_ASAP7_75t_R               7     20         +13
OA211x2_ASAP7_75t_SRAM         48     61         +13
AND4x1_ASAP7_75t_SRAM          48     60         +12
BUFx8_ASAP7_75t_SRAM            2     14         +12
INVxp67_ASAP7_75t_R            14      2         -12
OAI21xp33_ASAP7_75t_R          14      2         -12
AND5x1_ASAP7_75t_SRAM          13     24         +11
AO221x1_ASAP7_75t_L            11      0         -11
OA332x1_ASAP7_75t_R             4     15         +11
AO332x1_ASAP7_75t_R            16      6         -10
AO21x1_ASAP7_75t_SRAM         143    152          +9
BUFx4f_ASAP7_75t_R             10      1          -9
NOR2x1_ASAP7_75t_R              1     10          +9
NOR2xp33_ASAP7_75t_L           12      3          -9
SDFHx4_ASAP7_75t_R              1     10          +9
AND4x2_ASAP7_75t_L              9      1          -8
AND5x1_ASAP7_75t_L             18     10          -8
AO21x1_ASAP7_75t_L             10      2          -8
AO21x1_ASAP7_75t_R             12      4          -8
INVx3_ASAP7_75t_SRAM           24     32          +8
NOR2xp33_ASAP7_75t_SRAM        19     27          +8
OR2x2_ASAP7_75t_R              22     30          +8
AO32x2_ASAP7_75t_SRAM          26     33          +7
AO332x1_ASAP7_75t_L             9      2          -7
OA332x1_ASAP7_75t_SRAM        670    663          -7
OAI32xp33_ASAP7_75t_SRAM        0      7          +7
XOR2xp5_ASAP7_75t_SRAM          9     16          +7
AND3x1_ASAP7_75t_SRAM          18     24          +6
BUFx4f_ASAP7_75t_L              6      0          -6
BUFx4f_ASAP7_75t_SRAM           4     10          +6
BUFx5_ASAP7_75t_L               7      1          -6
HB1xp67_ASAP7_75t_R             6     12          +6
INVx1_ASAP7_75t_SRAM          241    235          -6
INVx5_ASAP7_75t_SRAM           12     18          +6
INVxp33_ASAP7_75t_R             8      2          -6
NAND2x1_ASAP7_75t_R             0      6          +6
NOR2x1_ASAP7_75t_SRAM           0      6          +6
OR3x2_ASAP7_75t_R               3      9          +6
OR4x1_ASAP7_75t_L              13      7          -6
OR4x2_ASAP7_75t_R               1      7          +6
SDFHx2_ASAP7_75t_R              6      0          -6
SDFHx4_ASAP7_75t_SRAM           1      7          +6
XOR2xp5_ASAP7_75t_R             7      1          -6
AND3x1_ASAP7_75t_R              9      4          -5
AO32x2_ASAP7_75t_R             16     21          +5
BUFx12f_ASAP7_75t_SRAM          1      6          +5
OA332x1_ASAP7_75t_L             5      0          -5
OAI21xp5_ASAP7_75t_SRAM         2      7          +5
OR4x1_ASAP7_75t_R               2      7          +5
AO32x2_ASAP7_75t_L             12      8          -4
BUFx5_ASAP7_75t_R               4      0          -4
HB2xp67_ASAP7_75t_SRAM         69     65          -4
INVx13_ASAP7_75t_SRAM           1      5          +4
INVx4_ASAP7_75t_L               8      4          -4
INVxp67_ASAP7_75t_SRAM         91     87          -4
OA21x2_ASAP7_75t_SRAM          69     73          +4
OR3x1_ASAP7_75t_R               8     12          +4
OR3x2_ASAP7_75t_L               5      1          -4
OR5x1_ASAP7_75t_L               9      5          -4
SDFHx2_ASAP7_75t_L              4      0          -4
AND4x2_ASAP7_75t_R              7     10          +3
AO21x2_ASAP7_75t_L              4      1          -3
AO21x2_ASAP7_75t_SRAM           4      7          +3
AO33x2_ASAP7_75t_L              3      0          -3
AOI21xp33_ASAP7_75t_SRAM       19     22          +3
AOI31xp33_ASAP7_75t_SRAM        0      3          +3
BUFx12f_ASAP7_75t_R            29     32          +3
BUFx4_ASAP7_75t_L               3      0          -3
HB3xp67_ASAP7_75t_SRAM         10      7          -3
INVx3_ASAP7_75t_L               4      1          -3
INVx3_ASAP7_75t_R               1      4          +3
NAND2xp5_ASAP7_75t_L           10      7          -3
NAND3xp33_ASAP7_75t_SRAM        0      3          +3
OA331x1_ASAP7_75t_L             3      0          -3
OA33x2_ASAP7_75t_R              3      0          -3
OA33x2_ASAP7_75t_SRAM           3      6          +3
XNOR2xp5_ASAP7_75t_SRAM         4      7          +3
AND2x6_ASAP7_75t_SRAM           1      3          +2
AND3x1_ASAP7_75t_L              8      6          -2
AND5x1_ASAP7_75t_R             28     26          -2
AO221x2_ASAP7_75t_L             2      0          -2
AO22x1_ASAP7_75t_SRAM           0      2          +2
AO332x2_ASAP7_75t_SRAM          2      0          -2
AO33x2_ASAP7_75t_SRAM          24     26          +2
AOI221xp5_ASAP7_75t_SRAM        0      2          +2
BUFx10_ASAP7_75t_SRAM           2      4          +2
BUFx8_ASAP7_75t_R             118    116          -2
ICGx4_ASAP7_75t_L               0      2          +2
INVx4_ASAP7_75t_SRAM           20     22          +2
NAND2xp33_ASAP7_75t_L           0      2          +2
NAND2xp33_ASAP7_75t_SRAM        3      5          +2
NAND2xp5_ASAP7_75t_SRAM        11      9          -2
NOR2x1p5_ASAP7_75t_R            0      2          +2
NOR2xp67_ASAP7_75t_L            0      2          +2
OA21x2_ASAP7_75t_L              4      2          -2
OA331x1_ASAP7_75t_R             0      2          +2
OA33x2_ASAP7_75t_L              2      0          -2
OAI21xp5_ASAP7_75t_L            2      0          -2
OAI22xp5_ASAP7_75t_SRAM         0      2          +2
OR3x1_ASAP7_75t_SRAM           31     33          +2
SDFHx2_ASAP7_75t_SRAM          34     32          -2
XOR2xp5_ASAP7_75t_L             2      0          -2
AND2x4_ASAP7_75t_L              0      1          +1
AND2x4_ASAP7_75t_R              1      2          +1
AND2x4_ASAP7_75t_SRAM          10      9          -1
AND3x2_ASAP7_75t_L              2      1          -1
AND3x2_ASAP7_75t_SRAM           0      1          +1
AND5x2_ASAP7_75t_R              1      0          -1
AO21x2_ASAP7_75t_R              2      3          +1
AO221x2_ASAP7_75t_R             5      6          +1
AO221x2_ASAP7_75t_SRAM         21     20          -1
AO222x2_ASAP7_75t_R             1      0          -1
AO222x2_ASAP7_75t_SRAM          0      1          +1
AO22x2_ASAP7_75t_SRAM           0      1          +1
AO33x2_ASAP7_75t_R              0      1          +1
AOI21x1_ASAP7_75t_SRAM          0      1          +1
AOI21xp33_ASAP7_75t_R           1      0          -1
AOI21xp5_ASAP7_75t_L            0      1          +1
AOI21xp5_ASAP7_75t_SRAM         1      0          -1
AOI31xp67_ASAP7_75t_R           0      1          +1
BUFx10_ASAP7_75t_L              2      1          -1
BUFx10_ASAP7_75t_R              1      0          -1
BUFx12_ASAP7_75t_SRAM           0      1          +1
BUFx12f_ASAP7_75t_L             4      3          -1
BUFx16f_ASAP7_75t_R             0      1          +1
BUFx16f_ASAP7_75t_SRAM          2      1          -1
BUFx6f_ASAP7_75t_R             61     60          -1
CKINVDCx16_ASAP7_75t_SRAM       1      0          -1
CKINVDCx20_ASAP7_75t_SRAM       4      3          -1
ICGx4_ASAP7_75t_R               1      0          -1
ICGx8DC_ASAP7_75t_L             2      1          -1
INVx11_ASAP7_75t_SRAM           4      5          +1
INVx13_ASAP7_75t_R              1      0          -1
INVx1_ASAP7_75t_R              27     28          +1
INVx2_ASAP7_75t_L              17     16          -1
INVx4_ASAP7_75t_R               1      2          +1
INVx5_ASAP7_75t_L               1      0          -1
INVx5_ASAP7_75t_R               1      0          -1
INVx6_ASAP7_75t_L               1      0          -1
INVx6_ASAP7_75t_R               0      1          +1
INVx6_ASAP7_75t_SRAM           13     12          -1
INVx8_ASAP7_75t_SRAM           11     10          -1
MAJIxp5_ASAP7_75t_SRAM          0      1          +1
MAJx2_ASAP7_75t_SRAM            1      0          -1
NAND2x1_ASAP7_75t_L             2      1          -1
NAND3x1_ASAP7_75t_R             0      1          +1
NAND3xp33_ASAP7_75t_L           0      1          +1
NAND4xp25_ASAP7_75t_SRAM        0      1          +1
NOR2x1p5_ASAP7_75t_SRAM         0      1          +1
NOR2xp33_ASAP7_75t_R            3      2          -1
NOR3x1_ASAP7_75t_R              0      1          +1
NOR3xp33_ASAP7_75t_L            0      1          +1
NOR3xp33_ASAP7_75t_R            0      1          +1
NOR3xp33_ASAP7_75t_SRAM         0      1          +1
O2A1O1Ixp33_ASAP7_75t_SRAM      0      1          +1
OA21x2_ASAP7_75t_R              5      4          -1
OA222x2_ASAP7_75t_L             5      4          -1
OA222x2_ASAP7_75t_R             0      1          +1
OA22x2_ASAP7_75t_R              2      1          -1
OA22x2_ASAP7_75t_SRAM           5      6          +1
OA331x1_ASAP7_75t_SRAM         61     62          +1
OA331x2_ASAP7_75t_R             0      1          +1
OA331x2_ASAP7_75t_SRAM          1      0          -1
OA332x2_ASAP7_75t_SRAM          2      3          +1
OAI211xp5_ASAP7_75t_R           0      1          +1
OAI21x1_ASAP7_75t_SRAM          0      1          +1
OAI21xp5_ASAP7_75t_R            0      1          +1
OAI22xp33_ASAP7_75t_L           1      0          -1
OAI22xp33_ASAP7_75t_R           1      0          -1
OAI22xp33_ASAP7_75t_SRAM       54     55          +1
OAI22xp5_ASAP7_75t_R            1      0          -1
OR2x4_ASAP7_75t_R               0      1          +1
OR2x4_ASAP7_75t_SRAM            0      1          +1
OR3x2_ASAP7_75t_SRAM            2      1          -1
OR3x4_ASAP7_75t_R               0      1          +1
OR4x2_ASAP7_75t_L               1      0          -1
OR5x1_ASAP7_75t_R               2      3          +1
OR5x1_ASAP7_75t_SRAM            1      2          +1
OR5x2_ASAP7_75t_R               1      2          +1
SDFHx3_ASAP7_75t_SRAM           0      1          +1
XNOR2xp5_ASAP7_75t_L            1      0          -1
XOR2x2_ASAP7_75t_SRAM           0      1          +1
AND5x2_ASAP7_75t_SRAM           1      1          +0
AO331x1_ASAP7_75t_SRAM         15     15          +0
FAx1_ASAP7_75t_SRAM             2      2          +0
NAND2xp5_ASAP7_75t_R            1      1          +0
OA211x2_ASAP7_75t_R             4      4          +0
OR4x1_ASAP7_75t_SRAM            4      4          +0
OR5x2_ASAP7_75t_L               1      1          +0
SDFHx4_ASAP7_75t_L              1      1          +0
TIEHIx1_ASAP7_75t_L           128    128          +0
XNOR2xp5_ASAP7_75t_R            1      1          +0
--------------------------  -----  -----  ----------
total                       14399  12651       -1748
==========================  =====  =====  ==========

Bank place regions at the top
=============================

Each of the top's eight budget banks has its register file in one of the two
columns on the spine's centre line, and its cells (``g_bank[i].u_bank.*``)
are placed freely in the spine. The run record *Top repair buffers on global
routes* found bank 0's registers spread from y = 30 to 190 um (10th to 90th
percentile) around a file at 149 to 183 um. We tried holding each bank's
logic in a place region beside its file and judged it at global route.

The first runs started from commit 5308ebd (the release 1.0 flow) and ran
the top from the floorplan through global route on four threads with
placement seed 1. Two of the variants were then run again on the 1.1 flow
(scan order down the clock tree, hold padding at missed ends, no cures by
length, 100 ps setup margin). The region code is not kept in the flow, since
it lost. Its method is given below.

Trial
-----

The regions were built in the global placement script, ahead of global
placement. The register files are found as the blocks on ``fakeregfile*``, and a
bank's prefix is the file's name less its last two levels. Cells that keep
their RTL names join the bank whose prefix they carry. Gates named by
synthesis take their owner pass by pass from their neighbours on nets of up
to 16 pins, and a gate that sees more than one owner, or a port, is shared.
This gives each bank about 2,600 cells and 445 um2 before placement, against
748 cells and 272 um2 under the bank's own names. Each box stands on the pin
side of its file, 3.24 um above and below it, and is as wide as the bank's
cell area needs at the density given for the run.

The placer has no soft region. Each region type that we tried held its
group inside and kept all but a few hundred other cells out, and the
legalizer then moved the 329 outside cells that global placement had left
in the boxes out of them. Clock tree and
repair buffers join no group, so the regions are removed again before the
cells are legalized, like the placement blockages.

- region-01: the flow unchanged, as the baseline.
- region-02: every bank cell in its box, at density 0.70.
- region-03: only the bank's registers within two register stages of its
  file and the gates that join them, about 1,430
  cells and 235 um2 a bank, at density 0.60.
- region-04: the trial's code with the regions off, as a check. It read the
  same figures as region-01 in every line below.

Results
-------

======================================  ==========  ==========  ==========
figure at 5_1_grt                       region-01   region-02   region-03
======================================  ==========  ==========  ==========
own cells                               51,017      48,436      52,699
repair buffers (nets)                   7,023       7,978       7,142
                                        (6,841)     (7,654)     (6,873)
hold buffers                            4,150       1,523       5,033
WNS (ps)                                +100.6      +43.8       +87.1
worst hold (ps)                         +15.5       +15.1       +15.5
overflow (gcell edges)                  8           0           0
bank nets (um)                          173,915     126,069     143,194
all signal nets (um)                    445,180     525,973     478,572
bank 0 registers, y (um)                29 to 191   151 to 183  23 to 194
WNS at 3_place (ps)                     +108.5      -125.0      +13.8
own cells at 3_place, 4_cts             37,663      38,790      38,531
                                        40,147      39,679      41,272
======================================  ==========  ==========  ==========

Repair buffers are those that the design repair inserts on the global
routes, and hold buffers those of the hold repair after it. TNS is 0 at
global route in every run. Overflow counts the gcell edges over their
adjusted capacity after the repair, and the congestion report is written
only when there are any. A bank net is a signal net with a pin on a cell of
that bank, with nets joined through buffers so that a buffered net counts
whole. Its length is the router's global route length read back from the
saved database. The y range is the 10th to 90th percentile of the register
centres.

=========  ==========  ==========  ==========
bank       region-01   region-02   region-03
=========  ==========  ==========  ==========
0          43,052      36,331      39,219
1          43,827      32,944      37,822
2          40,611      31,334      34,678
3          40,239      34,775      37,213
4          45,338      34,589      35,556
5          44,421      30,174      35,675
6          41,575      31,295      36,034
7          40,203      31,606      36,369
=========  ==========  ==========  ==========

The per-bank lengths in um count a net that reaches several banks in each
of them, so they add up to more than the total above.

Cause
-----

The spread is in the copy's data path, not in the engine. In region-01 bank
0's entry, word, forward and result registers lie at y = 171 to 193 um next
to its file. Its 162 payload registers (read, decide and result stages) have
medians at y = 33 to 42 um and its 244 output FIFO registers at 33 um, by
the enqueue ports at the south end. The payload never passes through the
register file, and the placer puts it where the output crossbar pulls it.

region-02 pulls the payload and FIFO up to the file. The bank nets get 28%
shorter, but all signal nets get 18% longer, since the crossbars now span
the spine from every bank and their shared logic is packed into the strips
between the boxes and the slices and into the spine ends. The picture of the
placed top shows the eight boxes full and the cells outside them thin. The
repair found 290 long wires against 53. The worst paths read::

  3_place  g_spine[0].u_fifo.entry[0][52] -> g_bank[7].u_bank.rd_word[6]              -125.0 ps
  5_1_grt  g_bank[4].u_bank.res_payload[13] -> g_enqueue[2].u_port.enq_data[6]         +43.8 ps

The second goes through eight buffers of the repair on the output crossbar.
The placer also reported each box 82 to 83% full against the 70% aimed at,
because rows, taps and the box edges take part of the box.

region-03 leaves the payload and FIFO free and gives the boxes more room.
The payload stays south, the bank nets get 18% shorter and all signal nets
7.5% longer, with 106 long wires. The worst path at global route is the
debit engine's loop (``g_bank[2].u_bank.dec_forward[0]`` to ``res_entry[78]``,
+87.1 ps), launched at 459.1 ps and captured at 394.2 ps of clock delay. The
boxes have a thin empty fringe, and the spine FIFO paths from the valid
flop to the entries became the worst at placement (+13.8 ps).

region-02 needs 2,627 fewer hold buffers. The likely reason is that the scan
chains, stitched by location after global placement, then run through one
bank's registers behind the same few clock gates, where the earlier record
found most hold buffers on shift paths between flops on different gates.
This was not traced.

The trial also found a fault in the clock tree step. In region-02 the tree
builder drove bank 5's registers straight from its sized-up clock gate, and
hanging the file's clock buffer failed, since the step took the gate's last
input for the parent. The buffer now hangs on the gate's output. region-04
shows that layouts with a leaf buffer under every gate are unchanged.

On the 1.1 flow
---------------

The same two variants ran on the 1.1 flow, against its own baseline (the
trial T5 of the run record *Scan order down the clock tree at the top*, before
the ECO stage). The slice views were those of release 1.0 in all three.

======================================  ==========  ==========  ==========
figure at 5_1_grt                       1.1 flow    region-05   region-06
======================================  ==========  ==========  ==========
variant                                 no regions  as region-03  as region-02
own cells                               38,379      39,417      38,584
hold buffers (tree and global route)    704         1,018       613
WNS (ps)                                +114.9      +135.4      +114.6
worst hold (ps)                         +15.0       +15.1       +15.1
overflow (gcell edges)                  6           2           1
gcell edges short of tracks             0           2           0
======================================  ==========  ==========  ==========

With the repair aiming at 100 ps of setup, region-05 gains 20.5 ps of slack
but costs 1,038 cells, most of them hold buffers, and leaves two gcell edges
short of tracks. region-06 costs 205 cells for 91 fewer hold buffers and
the same slack. Net lengths were not measured in these two runs.

Verdict
-------

Not adopted. Neither variant beats the free placement at global route.
region-02 saves 2,581 cells and most hold buffers, but loses 57 ps of setup
slack, misses by 125 ps at placement and adds 955 repair buffers. region-03
loses 13.5 ps, adds 119 repair and 883 hold buffers, and leaves bank 0's
spread as it was. Both clear the 8 overflowed edges, which had free tracks
anyway. On the 1.1 flow neither variant saves cells, which is the aim of
that release, and region-05 leaves edges short of tracks. The placement of
the top is as before.

Not checked
-----------

- No run was routed in detail, extracted or signed off.
- Placement seeds other than 1.
- Why region-02 needs fewer hold buffers, and whether the stitching alone
  could get that gain without the regions.
- region-03 at density 0.70 was only placed globally in a scratch run
  (HPWL 345,774 um against 313,737 um, worst slack +88.7 ps against
  +136.1 ps). It was not carried through the flow, and neither was
  region-02 at 0.60.

KEEP ECO on the routed 1.1 top
==============================

Release 1.2 adds the KEEP bit of ``BUDGET[s]`` as an ECO on the routed top of
release 1.1 (``make eco-layout``, stages 7_1_keep_cells and 7_2_keep_repair,
then the flow's finishing stage). The start is the 1.1 top as ``make`` builds
it from the frozen sources, 38,171 cells of its own. The figures below are
from the build of commit e734857 in the working tree and from its sign-off
run with ``--record`` (signoff-top-eco-01); the clean rebuild of the release
run repeats them.

Stage lines
-----------

The stages print their own summary lines::

  keep: 227141 fill cells taken out, 38171 start cells fixed
  keep: 79 cells a bank
  keep: 640 cells added in eight banks
  keep: 1172 nets to route again
  keep: 43761 start cells kept
  keep: before repair at the bounds, setup -951.4 ps, hold 15.2 ps
  keep: 65 nets to route again
  keep: 224363 start fill cells back in place, 2778 taken out for new cells
  keep: after routing at the bounds, setup 47.2 ps, hold 15.4 ps

The 640 cells are 79 of new logic in each bank and one buffer of the forward
select in each. The setup figure before repair is the captured KEEP bit's
single unbuffered net from the north end to all eight banks. The repair of
limits put 45 buffers on 26 nets, that one and the other long nets of the
captured command. Repair of timing then found no end that missed 20 ps of
setup at SS with coupling doubled or 15 ps of hold at FF with coupling
removed. The 43,761 start cells
kept from sizing are the 38,171 cells fixed in the first stage and the 5,590
taps, which were fixed from the start.

Two changes came from trials on this build. The first mapping of the new
logic used a 49 ps AO32 as the select in front of each result register, on
the 1.1 data input that arrives at the end of the debit loop. The constraints
of the new logic's synthesis now hold that input to one gate of 25 ps (an
AO22). The next trial connected the forward select's flop straight to the 20
new multiplexers of its bank. Repair then buffered that flop's net and put the
old loads behind the buffer, and sign-off found setup at +64.4 ps on the loop
of bank 4. Each bank's new logic now has a buffer of its own on the forward
select, which leaves the flop one load more.

Cells added
-----------

=============================  =====  =========================================
kind                           cells  masters
=============================  =====  =========================================
new logic, eight banks         632    AO32 152, AO22 136, INV 120, OAI22 56,
                                      AOI22 40, NOR2 24, AO21 24, OA22 16,
                                      OA222 16, NAND2, OR4, OA331, OAI21,
                                      AO331, AOI21 8 each
forward select buffers         8      BUFx4
repair of limits               45     BUFx3 18, BUFx5 13, BUFx2 10, HB1xp67 3,
                                      BUFx6f 1
=============================  =====  =========================================

Frozen figures
--------------

The sign-off command compared the ECO'd top with the 1.1 top's DEF and kept
ports, pins, pin order, outline, clock tree and placement:

===============  =====  =====
figure           value  goal
===============  =====  =====
cells_added      685    800
cells_moved      0      0
cells_removed    0      0
cells_resized    0
nets_rerouted    1,792
===============  =====  =====

Fill is not counted by the check. 2,778 start fill cells were taken out under
the new cells (their names are in ``keep_removed_fill.txt`` beside the
layout), and 236 new fill cells named ``KEEP_FILL_*`` close the gaps that the
new cells left. Every other start fill cell keeps its name and place. Nothing
is excepted in the frozen table.

Path from B and the debit loop
------------------------------

``make eco-paths`` times both at SS on each top with its own extraction (the
flow's, not sign-off's). The path from B ends at the credit result registers;
in 1.1 it passed only the write multiplexer, and in 1.2 it runs through the
compare and the select. The loop runs from the credit result registers and the
forward select back to the registers. Slack in ps:

====  ==========  ==========  ==========  ==========
bank  B, 1.1      B, 1.2      loop, 1.1   loop, 1.2
====  ==========  ==========  ==========  ==========
0     593.7       418.8       237.7       205.8
1     598.1       268.2       259.8       198.2
2     327.6       198.0       157.0       121.6
3     363.1       189.6       170.0       116.5
4     515.5       397.5       144.4       97.9
5     459.1       350.7       182.4       141.0
6     406.7       227.1       188.3       129.2
7     327.2       153.3       207.1       164.1
====  ==========  ==========  ==========  ==========

The worst path from B keeps 153 ps, so no multicycle path is used. The loop
lost 33 to 62 ps, the new select and the new loads on the loop's flops. Its
worst path in both tops starts at bank 4's forward select. In sign-off the
worst setup end of the design is that path, from ``dec_forward[0]`` to
``res_entry[78]`` of bank 4, at +111.0 ps (1.1: +144.5 ps), against the 1.2
target of +100 ps. The flow's extraction, which keeps more capacitance to
ground, reads it 13 ps lower. The figures above came from ``make eco-paths``
on the same build after the report took in the forward select; the release
run's own report of commit e734857 counts the loop from the credit registers
alone.

Repair margin
-------------

The run record *Register file hold in the ECO stage against the flat check*
traces why the flow's timing reads register file hold ends 3 to 23.5 ps better
than the flat check: the flow's extraction keeps more capacitance to ground
once coupling is removed. A 25 ps hold margin would cover that gap, but in the
flow's view it pads about 840 start ends that the ECO does not touch, more
than the ECO's goal of 800 added cells. The ECO touches no register file end,
so its repair keeps 15 ps, and the flat checks of the release run judge the
result. The section *Margin of the release 1.2 ECO* of that record gives the
gap at the ECO's own ends.

Not checked
-----------

- Placement seeds and other thread counts.
- The loop at the crosstalk bound alone; the bound's worst end is elsewhere.

Top repair buffers on global routes
===================================

The repair on global routes at the top inserts 6,137 buffers, of which 5,963
are left at the end of the stage, and 3,492 hold buffers. The top's own
cells grow from 37,663 placed and 39,836 after the clock tree to 49,109 at
global route. The build used here is the current one (signoff-top-03 reads
the same 49,109 cells), and a rebuild from the synthesized netlist on three
threads gave the same reports.

We compared the global-routed database with the clock-tree database by
instance name, and traced every new buffer back to the register, port or
block pin that drives its net and forward to the registers, ports and pins
that it reaches. The net lengths and layers are those of a global route of
the clock-tree database with the flow's settings, before any repair.

Where the repair buffers go
---------------------------

======================================  ========  ======  ============  ======
group                                   buffers   nets    median (um)   hold
======================================  ========  ======  ============  ======
bank to enqueue crossbar                1,018     883     70            19
scan shift, Q to SI                     896       896     25            2,172
bank internal                           884       875     31            647
scan enable tree                        592       503     55            0
bank register file pins                 523       522     35            536
spine FIFO heads to banks               442       421     62            12
register core and banks                 438       418     68            6
slice copy ports and spine FIFOs        390       362     71            1
register core internal                  310       276     84            1
register core and slice config pins     177       176     37            87
enqueue port logic                      113       109     76            4
reset tree                              71        64      78            6
spine FIFO internal                     66        66      12            0
scan between slices and top             37        36      82            0
pipe ports to slice lanes               4         4                     0
other                                   2         2                     1
total                                   5,963                           3,492
======================================  ========  ======  ============  ======

A group is read from the registers and pins at both ends of the buffer's
path. Nets are counted once per tree of new buffers, and the median length
is that of the net before repair (not given for groups under 20 nets).
Every repair buffer stands in the spine (x = 92 to 155 um) but the four on
pipe nets, which stand in the port strips. A picture of the global-routed
top with the new cells marked shows both kinds spread evenly over the spine,
around and between the register file columns, and none in the channels
between the slices.

Cause
-----

The buffered nets do not cross the slices. Of the 5,604 nets that got
repair buffers, 4,405 (4,655 buffers) touch neither a slice nor a register
file on the first global route, 250 end on a slice pin and 23 run over a
slice. M7 is the only signal layer open over a slice, and those 23 nets are
short detours at crowded slice pin mouths. What decides is the length of the
net in the spine:

============  ========  ==========
length (um)   nets      buffered
============  ========  ==========
under 10      22,579    1%
10 to 20      8,271     7%
20 to 40      4,734     42%
40 to 60      2,090     44%
60 to 80      1,329     52%
80 to 100     1,275     77%
100 and over  395       81%
============  ========  ==========

At 20 to 60 um the share stays near 40% whether the net runs next to a
slice edge or in the middle of the spine. No slew or capacitance limit asks
for these buffers (the first global route has no violator without margins,
and five with the 10% margins). They are the repair's cures against
crosstalk, which the router turns on for a design that holds a hardened
block and then gives to nets by their length, not by where they run. Trials
of the repair alone on the clock-tree database, on one thread, show it:

=========================================  =========
trial                                      buffers
=========================================  =========
as the flow                                6,115
slices removed                             5
slice pins disconnected                    5,912
register files removed                     5,462
crosstalk cures off                        5
=========================================  =========

The spine nets are long because the spine holds two crossbars. Every bank
reads all four spine FIFO heads, every enqueue port reads all eight banks,
and the register core drives the operation bus of all banks and the config
port of all four slices, in a spine of 62.6 x 200 um. The bank logic spreads
with it, and bank 0's registers lie between y = 30 and 190 um (10th to 90th
percentile), though its register file stands at 149 to 183 um. This follows
from the RTL and the frozen macro positions, not from the pin order or the
spine's span. A pipe port reaches its port buffer in 6 um (9 um at most),
and the buffer reaches the slice lane in 11 um (18 um at most). The routes
over the register file columns carry 2,295 of the buffers, but without the
register files there are still 5,462.

Hold buffers
------------

Of the 3,492 hold buffers, 2,172 (62%) are on scan shift paths (Q to SI).
By the pins that they drive, 2,182 end at SI pins, 775 at D pins, 463 at
other gates and 72 at register file inputs (56 wdata_in, 16 waddr_in). The
register files, with their 50 ps of hold, weigh less than expected: the
clock tree stage put 582 of its 2,354 hold buffers on paths through them
(18 directly at their pins) and 1,710 on scan shift paths. The slice ports
take 88 at global route (87 on config read data), and the pipe ports none.

On placement estimates after the clock tree 22 endpoints are below the
15 ps hold margin and none below zero. On the first global route 715 are
below the margin (618 SI and 97 D pins), 18 of them below zero, and 2,864 SI
pins are below 25 ps. The chains are stitched by location, so neighbouring
flops often hang on different clock gates, and in the paths we read the
capture clock comes 30 to 46 ps after the launch. A direct QN to SI wire
then has about 45 ps of clock to output against that skew, 10 ps of hold
uncertainty and the margin. This end got a hold buffer at global route::

  g_enqueue[1].u_port.skid_data[34] -> g_bank[7].u_bank.fifo_entry[3][1]/SI
  launch clock 218.7 ps, QN 45.6 ps, capture clock 249.1 ps
  slack 17.7 ps at the fast corner before repair

Its slack met the margin, since the repair also pads ends that already meet
it. Kept to the ends that miss it, the same stage adds 842 hold buffers and
ends at +15.0 ps.

Trials at global route
----------------------

The placement settings were tried in a work tree from the floorplan on, and
the repair settings on the clock-tree database of the flow. All trials ran
on three threads with placement seed 1.

===========================  ========  =============  ======  =========  =========  =========
run                          repair    hold buffers   cells   WNS (ps)   hold (ps)  overflow
===========================  ========  =============  ======  =========  =========  =========
flow                         6,137     3,492          49,109  +118.8     +15.1      10
place_density 0.78           6,326     2,844          48,352  +109.3     +15.0      12
place_density 0.85           5,165     3,404          47,341  +107.4     +15.3      12
place_padding 0              5,328     3,323          47,379  +110.5     +15.4      12
cures off                    5         3,515          43,356  +121.4     +15.1      6
hold padding at misses only  6,137     842            46,459  +118.8     +15.0      16
both                         5         723            40,564  +121.4     +15.0      6
===========================  ========  =============  ======  =========  =========  =========

Repair and hold buffers count what the stage inserts, cells the top's own
cells at global route, and overflow the gcell edges over their adjusted
capacity after the repair. TNS is 0 in every run. The placement trials
change the repair buffers by -16% to +3% and each loses 8 to 11 ps of setup
at global route, so none was kept. The floorplan, the pin settings and the
placement settings are unchanged.

Turning the cures off also removes the 135 setup misses (WNS -131.7 ps)
that setup repair met at the start of the stage, and with them most of its
6,479 resized cells. That trial left one slew violation on a hold buffer's
output (383.9 ps against 320 ps), which the combined trial does not have.
Both changes are settings of the router's repair, not of the floorplan.

Not checked
-----------

- No trial was routed in detail, extracted or signed off. Whether sign-off
  timing holds without the cures is open, and so is
  final hold with padding at missed ends only (the last sign-off read
  +3.0 ps of hold with the padding).
- Placement seeds other than 1, and the cure count's spread over seeds.
- The rule by which the router picks the nets it cures was read from the
  trials and the lengths above, not from the tool.
- A place region for the register core near the slices' config pins was not
  tried, since that group holds 177 repair and 87 hold buffers.

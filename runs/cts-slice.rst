Slice clock tree
================

The slice's 2,863 registers sit behind three coarse clock gates (both lane
FIFO write gates and the pipeline gate), which placement put within 12 um of
the clock pin on the east edge, so each gate is one stage below the root. The
tree is built of BUFx12f, BUFx8 and BUFx6f cells with clock wires estimated
on M5, a skew bound of 25 ps and a slew aim of 45 ps at SS. The four RAM and
two register file clock pins are taken off their net before the tree and put
on its register leaves after it. The constraints are read again once the tree
stands, so port delays count from the mean register arrival, and setup and
hold are repaired at SS and FF together, 10 ps and 15 ps in hand.

First tree
----------

The tree builder reported::

  [INFO CTS-0901]  Latency 248.1 - 255.5 ps, skew 7.4 ps, largest slew at a register 38.7 ps, wire 4548 um

Repair closed 641 hold ends with 237 buffers and left +43.6 ps of setup at
SS on placement estimates, the 64-bit lane counters worst.

Each memory had first gone onto the nearest register leaf. A register file
clock pin loads 25 fF, so two of them on one BUFx6f leaf with 16 flops gave
107 ps of slew at that leaf at TT, and the early sign-off run failed the
clock pin slew limit on 77 pins (112.6 ps against 60). Each memory now gets a
BUFx12f of its own beside its nearest leaf, driven from that leaf's input, so
it sits at the same depth as the registers.

The same run failed the slew limit on the scan enable net (592 ps at SS
against 320). The func constraints hold scan_en at 0, and repair passes over
a constant net, so its case is now lifted while repair_design runs and the
constraints are read again after it.

======================  ==========  ==========  ==========  ==========  ==========
run                     WNS (ps)    TNS (ps)    hold (ps)   area (um2)  cells
======================  ==========  ==========  ==========  ==========  ==========
cts-slice-1             +43.6       0           +14.9
cts-slice-3             +74.5       0           +14.9       2,001       14,177
======================  ==========  ==========  ==========  ==========  ==========

Area and cells leave out macros, taps and fillers.

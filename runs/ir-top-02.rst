Top IR drop, sign-off analysis
==============================

With the top's limits naming only the register files as macros of the top,
the sign-off command runs its power and IR checks at msa_top. Each slice copy
draws the 38.72 mW of the slice's own run (55.3 mA at 0.7 V), and the whole
top draws 215.46 mW (0.31 A). The run read the layout of the frozen RTL with
the grid of the first full pass (M8 and M9 straps of 1.6 um at a 25 um pitch,
M7 straps of 0.544 um at 10.8 um, 20 bump sites per rail on a 50 um grid).

Before
------

``signoff run signoff/msa_top.toml --only power,ir`` on that layout::

  PASS  power        4 of 4 items passed, 239 s
  OPEN  ir           0 of 2 items passed, 361 s
        fail drop/VDD: 5.1176 % (at most 1.9), 35.8 mV at u_slice0 (50.166, 155.877)
        fail drop/VSS: 4.6059 % (at most 1.9), 32.2 mV at u_slice0 (50.166, 155.493)

The command's ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` show where the
drop sits. The analysis draws each slice's current at the centre of each of
its 18 M6 supply pins (x = 50.166 um for u_slice0 and u_slice1, 197.424 um
for u_slice2 and u_slice3), and the nearest M7 strap of each rail stood 3.0 um
(VDD) and 1.9 um (VSS) away. That last M6 segment, 0.288 um wide, carries
about 2.7 mA, and at 1.32 ohm/um it alone takes about 11 mV. The rest is the
M8 and M9 mesh: standard cells in the spine, which have no such segment, see
15 to 25 mV, and cells in the port strips along the west and east edges, next
to the bump columns, 5 to 10 mV. The figure agrees with the linear solve of
ir-top-01 (about 4.8%), and the layout's grid check finds every supply shape
connected, so nothing pointed to followpin segments cut off from the straps.
The command's analysis was not repeated at a scaled power.

=====================  ============  ============
place                  VDD, mV       VSS, mV
=====================  ============  ============
slice centres          34.0 to 35.8  22.9 to 32.2
spine, worst           24.8          25.1
west and east strips   10.7          13.7
=====================  ============  ============

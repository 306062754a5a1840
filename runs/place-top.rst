Top placement
=============

The first top netlist (29,164 cells, 4,320 um2 of the top's own cells,
8,027 flops) was placed with the placed slice's abstract and its SS timing
view. Timing is read at SS with the top's func constraints on placement
estimates with ideal clocks. The slice figures inside the view are
estimates from a placed, unrouted slice.

Spine logic in the channels
---------------------------

The first run missed by 480 ps. The worst paths ran through chains of
repair buffers with 10 to 24 fF of wire::

  g_bank[0].u_bank.res_valid -> ... -> load_slew10101 (17.3 fF) -> load_slew10102 -> g_bank[0].u_bank.fifo_entry[2][60]   -480.5
  u_slice1/copy_valid (327 ps, 23.5 fF) -> load_slew9746 -> load_slew9747 -> ... -> g_spine[1].u_fifo.entry[0][26]      -328.9

The cells of each bank spread from the west port strip to the spine (bank 0
from x = 1.2 um to 116 um), and spine FIFO and register port cells sat in
the strips and in the channels between the north and south slices. Many of
them are registers that drive nothing (unused copy bits in the spine FIFOs,
high bits of the configuration address), which nothing pulls toward the
spine, and they stretched the nets that do reach them.

A placement blockage over the channels (place-top-2) made it worse, at
-814.6 ps, and left 222 endcaps off their rows, since the taps had already
been placed there. We then removed the channel rows before the taps are
placed, and held the strips free with a blockage during global placement
only, so that they take the port buffers afterwards. place-top-3 met timing
with +164.9 ps, and every bank's cells stayed within the spine.

Die ratio
---------

With the spine sized for the top's cells at 50%, square slices gave a die
of 1.29:1, and 1.32:1 once five hold buffers per bank input were counted.
Making the slice 1.15 times taller than wide keeps its area and brings the
die to 247.104 x 205.200 um (1.20:1), with a 62.6 um spine.

======================  ==========  ============  ==========  ===============
run                     WNS (ps)    TNS (ps)      hold (ps)   die (um)
======================  ==========  ============  ==========  ===============
place-top-1             -480.5      -23,635.7     +27.3       252.3 x 196.6
place-top-2             -814.6      -12,781.2     +29.8       254.0 x 196.6
place-top-3             +164.9      0             +28.0       254.0 x 196.6
place-top-4             +68.8       0             +28.0       260.1 x 196.6
place-top-5             +118.5      0             +31.1       247.1 x 205.2
place-top-6             +118.5      0             +31.1       248.0 x 205.2
======================  ==========  ============  ==========  ===============

place-top-5 is a clean rebuild of both levels and read the same twice. A
run just before it, on the same settings, read +41.2 ps with the register
port's state path worst. We did not find what differed; the slice view it
read is the likely cause, since the rebuild wrote it afresh.

The worst path of place-top-5 is the debit engine loop that the plan names
as the critical path. Synthesis built the 20-bit compare and subtract as a
ripple of full adders, so the path is logic depth::

  g_bank[5].u_bank.res_entry[33] -> _34406_ (OAI22xp33) -> rebuffer3131 -> _39778_ (NAND2xp33)
    -> _39784_ -> _39788_ -> _39794_ -> _39798_ -> _39806_ -> _39810_ -> _39816_ (FAx1 carry chain)
    -> _39824_ (MAJx2) -> _39825_ (FAx1) -> _39830_ (INVx1) -> _39831_ -> _39840_ (FAx1)
    -> _39845_ (AND2x2) -> _39846_ (INVx1) -> _39859_ (OR3x1) -> _39862_ (INVxp67) -> _39865_ (AO331x1)
    -> g_bank[5].u_bank.res_entry[80]                                                        +118.5

The next paths are the same loop in banks 5 and 7 (+131.0 to +139.6 ps).

A trial global route of place-top-5, outside the flow's stages, ended with
no overflow at 14.4% of the M2 to M7 tracks, and setup on its wire estimates
read +111.0 ps.

Failed or not checked
---------------------

The stage check stopped the top's placement stage in every run up to
place-top-5 on three unconstrained endpoints, the D pins of the first
synchronizer stages of both resets (u_core_reset.u_port_sync.meta,
u_core_reset.u_sync.meta, u_reg_front.u_reset_sync.meta). The stage writes
its DEF and reports before the check, and the figures above come from them.
place-top-6 ran on the second top netlist (29,952 cells, 4,374 um2), with
the reset inputs bounded by the constraints, and passed every stage check.
Its spine grew to 63.5 um and the die to 247.968 x 205.200 um (1.21:1). Routing, the clock tree and the FF corner
were not run.

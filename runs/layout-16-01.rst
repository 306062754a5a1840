Release 1.6 layouts: every top again with the mended front end
==============================================================

The mend of the register front end changes the RTL of every top, so every
top was laid out again: the 1.1 top with its KEEP ECO at 800 MHz, the 900
MHz top from the sources with ``DROPS_PAIR``, and the compact top. The
slices' RTL did not change, and their layouts equal those of 1.5: the 800
MHz slice's DEF has MD5 3065d191... in this run and in a rebuild of commit
0635b65, and the compact slice's f3e73c85..., as in run compact-03.

First run: the 800 MHz top moved
--------------------------------

The mend adds 36.6 um² to the top's synthesized cells (4,373.8 against
4,337.2 um² in the rebuild of 0635b65). The floorplan sizes the spine from
them at 50%, asked for 62.980 um against the 62.640 um of the 1.1 outline,
and widened the die by one step to 247.968 um. The pin placer also follows
the netlist, and moved the north pins (``reg_clk`` from 115.884 to 108.972
um, the north span ending at 128.652 instead of 146.124 um). The 900 MHz
top, which copies the pins of the 1.2 top into its 247.104 um die, then
stopped in global routing::

  [ERROR GRT-0209] Pin pipe2_lane0_data[0] is completely outside the die area and cannot be routed.

The 1.2 top is in chip integration, so its outline and pins stay. The
800 MHz top now holds the die at 247.104 um, which fills the spine to
50.3%, and copies every signal pin from ``flow/pins/msa_top.def``. That file
holds the outline and the 1,152 signal pins of the routed 1.2 top of
release 1.5, written by ``scripts/pin_def.py`` from a rebuild of commit
0635b65 whose DEF equals the release's (MD5 4cc8ec36...). The 900 MHz top
and the compact top take their pins from the new 1.2 top as before.

Second run
----------

``make check-pins`` finds the outline and all 1,152 signal pins of the
routed 1.1 top, the ECO'd 1.2 top and the 900 MHz top equal to the pin
file. Final figures of the layout flow and of the sign-off command's
timing and power checks (``--only`` runs with ``--record``; the whole runs
are in run release-09):

====================  ==========  ==========  ===============  ===========
figure                msa_top     msa_top_eco msa_top_900      compact top
====================  ==========  ==========  ===============  ===========
flow setup, SS        +126.8 ps   +127.1 ps   +30.3 ps         +134.7 ps
flow hold             +15.3 ps    +15.5 ps    +15.5 ps         +15.4 ps
sign-off setup, SS    +142.3 ps   +141.5 ps   +31.2 ps         +143.9 ps
sign-off hold         +13.7 ps    +13.5 ps    +14.9 ps         +15.3 ps
std-cell area         5,735.6 um² 5,814.3 um² 5,969.3 um²      6,000.4 um²
1.5 std-cell area     5,663.5 um² 5,739.1 um² 5,899.3 um² (1)  5,984.4 um²
1.5 sign-off setup    +144.5 ps   +111.0 ps   +61.5 ps (1)     +143.9 ps
====================  ==========  ==========  ===============  ===========

(1) the 900 MHz base of 1.4 and 1.5, before the metal-only fix, which left
+54.1 ps.

The 900 MHz top now synthesizes the pair read with the rest of the
register core, 557 more cells than the base (30,539 against 29,982), and
keeps +31.2 ps of setup at SS. Flat timing and the crosstalk bound across
the hierarchy pass on the sign-off netlists and extraction of these runs
for the 800 MHz tops (``msa_top``: +148.8 ps setup, +13.7 ps hold, bound
+28.6 ps and +6.9 ps; ``msa_top_eco``: +145.9 ps, +13.5 ps, bound +28.6 ps
and +6.8 ps).

Not checked here
----------------

The whole sign-off runs, IR drop, DRC, LVS, gate-level simulation and the
remaining project checks ran in run release-09, not in this one.

Slice routing
=============

The slice routes on M2 to M6 (clocks on M4 to M6) with a global route
adjustment of 0.25. Setup and hold are repaired once more on global route
estimates, then the detailed router runs to 64 iterations. Fill and the final
checks follow, and the database, DEF, netlist and parasitics are written
before the GDS is streamed in KLayout with the kit's cell layouts. The
memories have no layout and stay as empty cells.

Pins off the tracks
-------------------

The first detailed route stopped at once::

  [ERROR DRT-0073] No access point for u_lookup.g_desc\[3\].u_sram.u_macro/rd_out[0] (fakeram_256x64). 488 pins have none

Every failing pin belongs to a south macro (RAMs at R0 and MY, the register
file at MY). Their pins lie on M4 at 38.172 um and so on from the macro
origin, and the south row starts at y = 1.080 um, which puts each pin centre
24 nm off the M4 tracks (offset 0.012, pitch 0.048). The north macros are
mirrored in y and land on the tracks. The clock tree stage now steps such a
macro up by the missing 24 nm and lays the supply grid again around it. The
macro stays inside the core and its halo to the rows shrinks to 1.056 um.

Results
-------

======================  ==========  ==========  ==========  ==========  ==========
run                     WNS (ps)    TNS (ps)    hold (ps)   overflow    DRC
======================  ==========  ==========  ==========  ==========  ==========
grt-slice-2             +65.4       0           +15.3       0
route-slice-2                                               0           0
final-slice-2           +92.1       0           +13.4                   0
grt-slice-3             +61.3       0           +15.1       0
route-slice-3                                               0           0
final-slice-3           +72.9       0           +14.7                   0
======================  ==========  ==========  ==========  ==========  ==========

Overflow is the global router's, in tracks, at its end. Its first pass was
short on 2,327 gcell edges, and its own rounds cleared them. The final rows
are read on extracted wires at the slow and fast corners together.

The slice views for the top are now written from the routed slice with its
extracted wires, each corner in a session of its own. The LEF is unchanged
from the placed one, and the SS view gives the slice's clock tree as 171 ps
(shortest path) to 217 ps (longest).

Pin shapes of the slice stream to the pin datatype (251) alone, and 96 of
the 422 were not fully covered by drawn M4. They are now drawn on the metal
datatype too, so that the top's wires meet metal wherever the abstract puts
a pin.

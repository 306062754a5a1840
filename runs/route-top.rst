Top routing
===========

The top routes signals on M2 to M7 and clocks on M4 to M7, with M8 and M9
for power only. It is re-placed first against the slice's views from the
routed slice (+151.7 ps at placement, from +134.9 ps on the placed slice's
views).

Global route
------------

With the slice's layer adjustment of 0.25 the top ended with 12 gcell edges
over their adjusted capacity, all at the mouths of the bank register file
pins (x = 115.1 and 131.7 um)::

  [INFO GRT-9010] 12 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.

The edges had free tracks, so the adjustment was lowered to 0.15 for the
top. The last run left one edge one track over the adjusted capacity, with
free tracks, and the detailed router closed with no violation.

The overflow column counts the gcell edges over their adjusted capacity
after the repair on global routes.

Repair on global route estimates adds about 6,000 buffers and about 3,500
hold buffers. The first are the router's cures against crosstalk on long
nets in the spine, and the second mostly pad scan shift paths. Neither kind
lies on nets that cross the slices (run top-repair-buffers).

======================  ==========  ==========  ==========  ==========  ==========  ============  ==========
run                     WNS (ps)    TNS (ps)    hold (ps)   overflow    DRC         area (um2)    cells
======================  ==========  ==========  ==========  ==========  ==========  ============  ==========
place-top-7             +151.7      0           +30.2                               5,671         38,177
grt-top-1               +69.7       0           +15.1       20
grt-top-2               +78.4       0           +15.1       7
final-top-2             +77.2       0           +13.4                   0           6,654         52,314
grt-top-3               +105.5      0           +15.3       1
final-top-3             +114.1      0           +10.2                   0           6,471         48,526
======================  ==========  ==========  ==========  ==========  ==========  ============  ==========

Area and cells count the top's own cells, without slices, register files,
taps and fillers. The final rows are read on extracted wires at SS and FF
together. The GDS holds the four routed slices from the slice's own GDS, and
the register files stay as empty cells.

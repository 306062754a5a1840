Hold repair at missed ends only
===============================

The flow repairs hold to a 15 ps margin after the clock tree and again on
global routes. Through release 1.0 the repair also padded ends that already
met the margin, keeping spare slack in hand, and at the top's global route
stage it added 4,150 hold buffers against 1,003 ends that it reported as
missing.

Change
------

The repair now leaves ends that meet the margin as they are, at every stage
of the top (the setting hold_pad_met_ends, turned into the repair's option by
a hook in tools/). The margin stays at 15 ps. The slice keeps its padding,
since its layout was not the target of this change.

Results
-------

From the trials of the run record *Scan order down the clock tree at the
top* (top to global route, four threads, placement seed 1):

=======================  ==============  ==============  ======  =======  ======
run                      tree stage      global route    cells   WNS ps   hold ps
=======================  ==============  ==============  ======  =======  ======
T0, release 1.0          2,320           4,150           51,017  +100.6   +15.5
T1, missed ends only     2,143           1,007           47,655  +114.6   +14.9
T2, scan order           777             1,493           46,173  +101.0   +15.1
T3, both                 601             268             44,657  +92.8    +15.0
=======================  ==============  ==============  ======  =======  ======

The first two columns count hold buffers. Most of the saving is on global
routes, where the wires lengthen after the tree and the padding grew with
them. Hold at the end of the stage stays at the margin (+14.9 to +15.5 ps on
the flow's own estimates).

What sign-off reads
-------------------

The sign-off hold figure of the top is the worst end at FF, which lies on
the pipe ports into a slice's lane pins in every run, and is not an end that
padding served. It read +9.6 ps in release 1.0. The 1.1 figures are in the
release record.

Not checked
-----------

- Whether the padded spare slack of 1.0 protected hold against the
  difference between the flow's estimates and sign-off's extraction. The
  crosstalk bound, which removes every coupling capacitance at FF, is the
  check on that, and its results are in the crosstalk records.

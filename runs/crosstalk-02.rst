Crosstalk cures removed and an ECO at the bounds
================================================

Through release 1.0 the repair on the top's global routes buffered long
spine nets against crosstalk by their length, 7,023 buffers at global route
(6,842 left in the final netlist), and nothing in the project judged
crosstalk with them or without them. ``make check-crosstalk`` now bounds
crosstalk delay on the final layout (run crosstalk-01): flat timing of func
and shift with every coupling capacitance of both levels doubled at SS for
setup and removed at FF for hold, with the same OCV and uncertainty. On the
1.0 layout it failed setup in func by 57.9 ps inside the slices, where the
router had made no cures, and held hold at +7.4 ps.

Change
------

- The top's repair on global routes no longer buffers nets by length (the
  setting crosstalk_cures, turned into the router's option by a hook in
  tools/). In the trials of the run record *Scan order down the clock tree
  at the top* this took the repair buffers at global route from 6,615 to 2
  (T3 to T4).
- A new stage, 5_3_eco, follows detailed routing at both levels
  (flow/eco.tcl). It extracts the routed wires, reads them with coupling
  doubled at the slow corner and removed at the fast one, repairs the ends
  that miss there, and routes again the nets whose pins changed or moved.
  Its margins are 20 ps for setup and 15 ps for hold at the top, 20 ps and
  5 ps in the slice.

Runs
----

================  ===========================  =============  =============
run               layout                       setup, SS x2   hold, FF x0
================  ===========================  =============  =============
crosstalk-01      release 1.0, with cures      -57.9 ps       +7.4 ps
no ECO stage      1.1 flow, no cures           -57.9 ps       -2.6 ps
signoff-top-06    ECO stage, hold margin 5     +28.6 ps       -1.9 ps
signoff-top-07    ECO stage, hold margin 15    +28.6 ps       +3.4 ps
================  ===========================  =============  =============

Each row is the worst judged slack over func and shift. The run without the
ECO stage timed the layout of the first 1.1 trial through sign-off's slack
check. The last row is the layout of release 1.1.

In the slice the stage found the four ends of the lookup that crosstalk-01
reported, below its 20 ps setup margin at the bound, mended them and added
46 hold buffers, and 110 nets were routed again::

  eco: before repair at the bounds, setup -37.2 ps, hold 5.8 ps
  eco: 110 nets to route again
  eco: after routing at the bounds, setup 40.9 ps, hold 14.5 ps

The same ends stay the worst setup ends of the whole design at the bound,
now at +28.6 ps (``u_slice0/u_lookup.sram_read_q[1]`` to
``s2_interval_minus_one[15]``, equal in all four slices).

At the top the hold ends at the bound are register file write data pins,
with 50 ps of hold and the memory's clock 45 ps after the launching
register's. With a 5 ps hold margin the stage found nothing to repair, since
its own timing read those ends 9 to 11 ps better than the flat check (for
``g_bank[7].u_bank.res_entry[57]`` to its register file, +9.6 ps in the
stage and -1.9 ps flat, of which 3.5 ps is the register's clock to output
and 2.8 ps one gate). With the flow's 15 ps margin it padded 44 ends with 47
buffers::

  eco: before repair at the bounds, setup 59.4 ps, hold 8.0 ps
  eco: 94 nets to route again
  eco: after routing at the bounds, setup 59.4 ps, hold 15.1 ps

Result
------

The bound holds in both modes at the top, for the whole design. No net
keeps a cure by length, so there is no list of nets that keep them. The
sign-off figures of the top without the cures are setup +144.5 ps at SS and
hold +13.1 ps at FF (signoff-top-07), against +117.5 ps and +9.6 ps with them
in release 1.0.

Not analysed
------------

- Glitch noise, where a quiet net is disturbed by a switching neighbour, is
  not analysed, neither with the cures nor without them.
- Timing windows are not used, and the factor applies to clock nets too
  (see crosstalk-01).
- Why the stage's own timing reads the register file ends up to 11 ps better
  than the flat check was not traced. The stage uses the flow's extraction
  and the slice's timing views, and the flat check sign-off's extraction and
  the slice's netlist.

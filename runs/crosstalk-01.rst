Crosstalk delay bound on the release 1.0 layout
===============================================

The final netlists and parasitics of both levels from run release-02 (commit
f5113c5) were timed flat across the hierarchy with ``make check-crosstalk``,
in the same four sessions as the flat timing check: func and shift, with the
top's constraints of each mode (5% OCV, 35 ps of setup and 10 ps of hold
uncertainty). Every coupling capacitance of both levels is doubled at SS and
judged on setup, and removed at FF and judged on hold. Coupling makes up 54%
of the extracted wire capacitance at both levels (10.1 of 18.6 pF in the
slice, 35.6 of 66.3 pF in the top). Note that the SS, TT and FF parasitics
are one and the same extraction, so the corners differ only in their
libraries.

The bound does not hold in func at SS. Shift at SS and both modes at FF
pass::

  setup func SS, coupling x2: worst slack -57.9 ps, total -444.0 ps, 16 endpoints below zero
  check-crosstalk func SS: FAIL
  setup shift SS, coupling x2: worst slack 779.8 ps, total 0.0 ps, 0 endpoints below zero
  check-crosstalk shift SS: PASS
  hold func FF, coupling x0: worst slack 7.4 ps, total 0.0 ps, 0 endpoints below zero
  check-crosstalk func FF: PASS
  hold shift FF, coupling x0: worst slack 7.4 ps, total 0.0 ps, 0 endpoints below zero
  check-crosstalk shift FF: PASS

The plain flat sessions (``make check-flat-timing``) were run again on the
same files and gave the figures of release-02 (setup +119.9 ps, hold
+12.8 ps, skew 68.7 ps at SS and 39.7 ps at FF).

=============  =========================  ===========================
check          flat, no factor            crosstalk-01
=============  =========================  ===========================
setup func     +119.9 ps (SS)             -57.9 ps (SS, coupling x2)
setup shift    +826.5 ps (SS)             +779.8 ps (SS, coupling x2)
hold func      +12.8 ps (FF)              +7.4 ps (FF, coupling x0)
hold shift     +12.8 ps (FF)              +7.4 ps (FF, coupling x0)
=============  =========================  ===========================

Worst paths
-----------

The 16 failing endpoints lie in the slices' lookup, four in each slice:
``u_lookup.s2_interval_minus_one[15]``, ``[14]`` and ``[13]`` from
``u_lookup.sram_read_q[1]`` (-57.9, -31.9 and -19.9 ps), and
``u_cfg.cfg_rdata[22]`` from ``u_lookup.sram_read_q[0]`` (-1.3 ps). The
worst of them has +198.7 ps without the factor. The flat check's own worst
path, ``u_slice1/u_copy.copy_valid`` to ``g_spine[1].u_fifo.entry[2][23]``
in the spine, keeps +33.8 ps at x2. In shift the worst setup path runs from
``u_reg_front.cmd_wdata[26]`` to ``u_reg_core.wdata_q[26]``. The worst hold
path in both modes runs from the port ``pipe2_lane0_data[84]`` to
``u_slice2/g_lane[0].u_fifo.entry[15][36]``, which has +18.9 ps without the
factor. The flat worst hold path (``pipe3_lane0_data[54]`` to
``u_slice3/g_lane[0].u_fifo.entry[15][6]``) stays at +12.8 ps.

Both paths were reported again with and without the factor, with their input
pins, to split each part into cell and wire delay (ps):

==================  ============  ============  ============  ============
part                setup, x1     setup, x2     hold, x1      hold, x0
==================  ============  ============  ============  ============
launch clock        423.8 + 41.7  465.5 + 52.4  158.1 + 49.5  163.2 + 22.4
data path           932.9 + 27.8  1171.8 + 45.1 61.2 + 9.3    53.2 + 5.2
capture clock       360.3 + 32.8  398.7 + 42.3  204.6 + 36.8  189.5 + 29.2
slack               +198.7        -57.9         +18.9         +7.4
==================  ============  ============  ============  ============

Each entry is cell + wire. The hold path's launch clock is the clock path of
the slice pin to which the port's input delay refers. Of the 256.6 ps that
the setup path loses, 238.9 ps is cell delay in the data path and 17.3 ps
wire delay, and the changes of the two clock paths nearly cancel. Most of it
comes from two stages whose outputs carry long,
mostly coupled nets: ``u_slice1/_16633_`` (AO32x2, load 15.5 to 27.5 fF,
165.9 to 223.2 ps) and ``u_slice1/_16634_`` (AO221x1, 8.9 to 14.7 fF, 168.0
to 249.1 ps). The net of ``_16633_`` holds 12.0 fF of coupling and 3.0 fF to
ground. These paths are inside the hardened slice, where the router made no
cures against crosstalk. The top's cures went to the spine, whose worst path
keeps its margin. On the hold path the wires lose 23.6 ps of slack, 27.1 ps
of it on the launch clock, and the cells give 12.2 ps back.

How the factor is applied
-------------------------

The timer (OpenSTA 3.1.0) takes every ``-coupling_reduction_factor`` other
than 0 as 1. On a small net a factor of 0.5, 1.5, 2 or 3 gave the same wire
capacitance as 1, and a first run of the four sessions with the option gave
exactly the plain flat slacks at SS. The check therefore scales every
coupling capacitance in a run-time copy of each SPEF file (1,336,846 entries
in the top's, 373,336 in the slice's) and reads the copies as usual, so the
timer grounds each net's side of a coupling capacitance on that net. At x0
the copies give the same slacks as the timer's own factor 0 (hold +7.4 ps,
setup +376.9 and +1,091.6 ps).

Each session took about two minutes on two threads, with the four in
parallel: func SS 121 s, shift SS 118 s, func FF 122 s, shift FF 114 s. The
plain flat sessions took 98 to 101 s, so the copies cost about 20 s. The
check fails on its bad input, the small design with 25 fF of coupling
between two data nets of its block, which passes flat timing at +80.9 ps and
fails setup at x2 with -131.6 ps.

Not analysed
------------

- Glitch noise, where a quiet net is disturbed by a switching neighbour, is
  not analysed.
- Timing windows are not used. The bound takes every neighbour to switch
  against every net at once for setup, and with it for hold.
- The factor applies to clock nets as well, so the capture clock moves the
  same way as the launch clock. Beyond the common clock point this is
  optimistic on both checks. On the failing path the capture clock gave back
  47.9 ps of the 308.6 ps of added arrival.
- No fix was tried, and whether the failing paths need one at the real
  switching windows was not studied.

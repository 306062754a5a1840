Idle against full-load power on the final netlists
==================================================

``make check-power-ratio`` read the final netlists and TT parasitics of
signoff-top-05 and signoff-slice-03 (copies taken at 05:39). An RTL run of the
workload gives the bench's windows. One run of the final netlists, from a
random two-state start in the simulator's untimed two-state form, dumps the
nets from the idle start to the load end, and both windows' activity comes
from it. The timer then gives each window's standard-cell power at TT::

  parasitics  msa_top/parasitics/TT.spef and msa_slice/parasitics/TT.spef for u_slice0 u_slice1 u_slice2 u_slice3
  windows     idle 6173 to 8048 ns, load 8048 to 58798 ns
  window  standard cells, mW
  idle    2.4623
  load    30.5405
  idle is 8.1% of full load, limit 15%
  check-power-ratio: PASS

=======================  =========================  ===================
run                      netlists                   idle share of load
=======================  =========================  ===================
check-power-ratio-synth  synthesized, no wires      9.9% (older bench)
power-ratio-01           final, TT parasitics       8.1%
=======================  =========================  ===================

The check took 410 s: the netlist run 155 s and the two timer sessions
255 s. In release-01 the same check had not ended after more than an hour,
because it ran the whole workload twice in the four-state simulator on one
thread. All but 8 of 414,664 pins got activity. On a 2 us window the untimed
form and the plain timed two-state form gave 30.726 and 30.738 mW of
standard-cell load power. Glitch power is not counted. The check fails on
its bad input, a small design whose clock gates are held open (68.4%).

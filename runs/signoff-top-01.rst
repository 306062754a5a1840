Top sign-off, first whole runs
==============================

Both runs read the routed top (6_final.def and 6_final.gds, which holds the
four routed slices) with the configuration as committed. The first run, on
final-top-2, failed::

  SIGNOFF FAIL msa_top (not signed off): 21 passed; failed: rtl, structure, power, ir, clocks, electrical, record; open: mutants, levels

Two of its failures came from the layout:

- ``clocks``: the reset synchronizers and the other free registers sat on
  the tap with no tree of their own and came 186 ps before the mean at SS
  (port register skew 0.186 ns against 0.0625). The top's own tree is now
  built by the tree builder from the clock port, as described in cts-top.
- ``electrical``: core_rst_n met the first reset synchronizer stage with no
  buffer between, since repair after the tree had taken out its port buffer.
  The tree stage now puts a buffer back on such a port and keeps every port
  buffer from later repair.

The second run, on final-top-3 and after the slice passed (signoff-slice-02),
with ``--record``::

  SIGNOFF OPEN msa_top (not signed off): 24 passed; open: mutants, rtl, structure, power, ir

=========================  ==============  ==============
figure                     signoff-top-01  signoff-top-02
=========================  ==============  ==============
setup slack, SS            +90.2 ps        +127.5 ps
hold slack, FF             +11.4 ps        +7.9 ps
core_clk latency, SS       472 ps          406 ps
clock skew                 n/a             25.9 ps
port register skew, SS     186 ps          12.1 ps
clock pin slew, TT         n/a             24.7 ps
placed cells (own)         52,314          48,526
cell area (own)            6,654 um2       6,471 um2
router violations          0               0
=========================  ==============  ==============

The clock pins of the four slices differ by 1 ps, and the top's registers
and the slices' registers meet within about 50 ps at SS (see cts-top).

Open items
----------

None of these can be mended in the layout.

- ``rtl``: 613 of 8,030 registers, all in u_reg_core, differ from the RTL.
  The top netlist was synthesized before the register core's change that
  holds requests off until init is done. A new top synthesis, and the layout
  run again from it, are needed.
- ``structure:latch``: the one latch is scan_lockup_latch, the lockup latch
  that the scan plan puts ahead of the reg_clk segment of chain 7. It needs an
  allowed entry in the top configuration.
- ``power`` and ``ir`` stop before they run. The locked top limits give
  fakeram_256x64 a macro power, and no fakeram stands at the top level. The
  top's power and drop were therefore not measured, and the bump feed points
  were not used.
- ``mutants``: 21 of 30 caught (70% against 85%), a bench matter.

Not checked
-----------

Timing uses the slices' Liberty views and not flat netlists. The register
files have typical timing views only, so paths through them are estimates.
The DRC deck ran on a sample of windows, as the command does at this size.

Slice sign-off, first whole runs
================================

Both runs were made on the routed slice of final-slice-3 (6_final.def and
6_final.gds), with the configuration as committed. The second run added
``--record`` and wrote runs/signoff.csv. Its verdict::

  SIGNOFF OPEN msa_slice (not signed off): 24 passed; open: gatesim, structure, ir

Timing, clocks and layout pass. The figures at sign-off:

=========================  ============
figure                     value
=========================  ============
setup slack, SS            +84.5 ps
hold slack, FF             +12.3 ps
clock latency, SS          232 ps
clock skew                 17.5 ps
port register skew         12.3 ps
clock pin slew, TT         24.9 ps
router violations          0
DRC markers judged         0
power (workload)           38.7 mW
cells (synthesis)          11,119
=========================  ============

Open items
----------

- ``ir``: the static drop on VDD is 0.79% (5.5 mV) against 0.6%, at both
  register files. The M5 straps stand 5.4 um apart, and a register file's
  supply bars span 8.26 um, so one VDD strap crosses them and the next starts
  4 nm past their east end. The RAMs are crossed by three straps and drop
  1.9 mV. Moving the register file column by 0.216 um, or a strap of the
  macro grid over the register files, would give them two.
- ``structure:unread_input``: 96 lane data inputs are read by nothing in the
  RTL. They need an allowed entry with a reason, or the RTL must drop them.
- ``gatesim``: every bench run fails on the synthesized netlist exactly as on
  the final one, 1 ns in, on the assertion one_bank_operation of the top's
  register core. The cause lies ahead of the layout.

The pending row for the mutants check was removed, since that check now
passes.

Not checked
-----------

The memories have typical timing views only, and their power is the
configured figure, so paths through them and the IR drop are estimates.
Antenna rules do not exist for the kit, and the DRC deck ran on 36 of the
die's 90 windows.

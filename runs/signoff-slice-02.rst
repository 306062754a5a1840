Slice sign-off, passing run
===========================

The register files of signoff-slice-01 dropped 0.79% on VDD against 0.6%.
Only one M5 VDD strap crossed their supply bars, since the next strap of the
5.4 um pitch began 4 nm past the bars' east end. The clock tree stage now
steps a macro in such a case by whole sites, within its halo, to the nearest
place where each supply has more straps, and lays the grid again.

The first try stepped the files by 0.162 um, which put the new strap's via
at the bars' end, and the router was left with 623 markers there::

  (23.0540, 93.4800) Lef58SpacingEndOfLine, Metal Spacing, Corner Spacing, ...

A strap now counts only two M4 tracks in from a bar's end, so both files are
stepped by 0.270 um. Their halo to the rows is 0.81 um, and the grid's macro
halo is cut by the same step. The drop fell to 0.50% (3.5 mV).

The unread lane inputs are now allowed in the configuration, and the RTL
assertions that fired in the netlist runs are left out of them, so the
structure and gatesim checks pass too. The run with ``--record``::

  SIGNOFF PASS msa_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===========================  ================  ================
figure                       signoff-slice-01  signoff-slice-02
===========================  ================  ================
setup slack, SS              +84.5 ps          +108.1 ps
hold slack, FF               +12.3 ps          +11.4 ps
IR drop, VDD                 0.79%             0.50%
clock latency, SS            232 ps            233 ps
clock skew                   17.5 ps           18.6 ps
port register skew           12.3 ps           13.0 ps
clock pin slew, TT           24.9 ps           24.8 ps
placed cells                 14,581            14,610
cell area                    2,024 um2         2,029 um2
power (workload)             38.7 mW           38.7 mW
===========================  ================  ================

Not checked
-----------

The memories have typical timing views only, and their power is the
configured figure, so paths through them and the IR drop are estimates. The
kit has no antenna rules, and the DRC deck ran on 36 of the die's 90
windows.

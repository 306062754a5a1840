Register file hold in the ECO stage against the flat check
==========================================================

On the release 1.1 layout the top's ECO stage reads hold at the bank register
file pins (FF, coupling removed) 9 to 12 ps better than ``make
check-crosstalk``. The stage ends with ``eco: after routing at the bounds,
setup 59.4 ps, hold 15.1 ps`` and the check with ``hold func FF, coupling x0:
worst slack 3.4 ps``. We rebuilt both views and changed one input at a time on
the worst flat end, ``g_bank[3].u_bank.u_rf.u_macro/wdata_in[3]``.

Cause
-----

The two extractions of the same routed top split each net's capacitance
differently. The router's (``5_3_eco.spef``) holds 25.6 of 69.9 pF as coupling
(37%), sign-off's (``parasitics/FF.spef``, from ``6_final.def`` with the same
rules file) 36.2 of 64.9 pF (56%). With coupling removed the stage's nets keep
44.3 pF to ground against 28.7 pF, so its data paths are slower and its hold
slacks higher. The four data nets of the path keep 1.49, 0.65, 1.17 and
0.47 fF against 0.86, 0.26, 0.60 and 0.25 fF, although their totals differ by
7 to 33% and R by under 3%. Both views read one Liberty file of the register
file (50 ps hold at every slew), the same cell libraries and 5% derates, and
only core_clk, which has no generated clock, reaches these ends.

==========================================  =======  =======  ======
part of the path (ps)                       stage    flat     gap
==========================================  =======  =======  ======
launch clock at ``res_entry[20]/CLK``       191.30   187.93   +3.37
CLK to QN and wire (``_00959_``)            49.61    46.55    +3.06
``_31788_`` INVxp67 (``_10224_``)           18.14    14.94    +3.20
``rebuffer2184`` HB1xp67 (``net2184``)      28.44    24.50    +3.94
``_31789_`` AND2x2 (``_10225_``)            29.34    27.37    +1.97
capture clock at ``wclk``, less CRPR        241.36   237.87   -3.49
hold check of the macro                     50.00    50.00    0.00
slack                                       +15.47   +3.43    +12.04
==========================================  =======  =======  ======

==============================================================  ======  ======
session, one change after another (slack at ``wdata_in[3]``)    ps      change
==============================================================  ======  ======
stage rebuilt (two corners, router's SPEF, factor 0)            +15.47
fast corner alone, coupling zeroed in the file                  +15.47  0.00
sign-off's nets on the data path                                +3.75   -11.72
and on the launch clock past the common point                   +1.17   -2.58
and on the capture clock past the common point                  +3.47   +2.30
and on the common clock (all of sign-off's SPEF)                +3.40   -0.07
slices as netlists with their own SPEF (the flat check)         +3.43   +0.03
==============================================================  ======  ======

Without derates the two SPEF files give +34.7 and +21.8 ps, and with coupling
kept the gap on this end is 3.9 ps. Over the 640 timed register file ends the
gap is 3.0 to 20.7 ps at ``wdata_in``, 4.6 to 20.6 at the enables, -7.8 to
14.3 at ``waddr_in`` and -3.5 to 23.5 at ``raddr_in``. With sign-off's SPEF in
the stage's session the data and enable ends agree with the flat check within
0.14 ps. The address ends then read up to 13.6 ps lower, because the layout
tool's timer takes two inputs of one gate on one net as switching together
(``_31358_``, AO32x2, 22.6 against 34.4 ps), which is safe for hold.

Recommended hold margin
-----------------------

An end that the repair leaves at the margin reads the margin less its gap in
the flat check, so the margin must cover the largest gap of any end that can
be left there: 23.5 ps, at ``g_bank[3]`` ``raddr_in[3]``. While the stage
times its own extraction with coupling removed, its hold margin must be 25 ps.
Padded ends are not the risk, since one hold buffer overshoots (the 31
register file ends padded in 1.1 read +35.8 to +46.8 ps in the stage and at
least +24.5 ps flat). At 25 ps the stage sees 840 ends below the margin (223
register file pins), against none at 15 ps. Top register ends reach a gap of
33.3 ps (``u_reg_core.cfg_rdata_q[219]``, +105 ps in the stage) and are
covered only while they keep such slack. An extraction for the stage that
splits coupling as sign-off's does would let 15 ps stand.

Sessions and gaps
-----------------

The flat view ran in ``sta -no_init -exit`` with ``load_flat_design`` of
``scripts/load_design.tcl`` and coupling zeroed as ``scripts/flat_timing.tcl``
does (4 threads, 93 s). The stage view ran in the layout tool on
``5_3_eco.odb`` with ``flow/corners.tcl``, ``flow/load.tcl`` and the SPEF read
as in ``flow/eco.tcl`` (4 threads, 3 s). Both matched their reports (+3.43 and
+15.14 ps hold). Net groups were swapped by reading a SPEF of those nets alone,
cut from sign-off's, after the router's. Not checked:

- setup at SS with coupling doubled, and the slice's own ECO stage
- why the router's extraction splits coupling so (its coupling threshold,
  neighbour reach and context depth left the path's nets unchanged), and which
  extraction is nearer silicon
- a rebuild with a 25 ps margin, so its buffer count is unknown
- the port ends, whose reference register is chosen over all loaded corners
  (``u_slice3/lane0_data[62]`` reads +15.1 ps with two corners and +9.5 ps
  with the fast one alone)

Margin of the release 1.2 ECO
-----------------------------

We timed the ECO's ends at FF in the layout tool on ``7_2_keep_repair.odb``
with its SPEF read as in ``flow/keep_repair.tcl``, and in ``sta`` on the ECO'd
top's sign-off files with the 1.1 slice, coupling scaled to 0. Each view listed
every end (``report_checks -format end``), the loads of the 1,172 rewired and
65 buffered nets and the ends beyond (``get_fanout``).

==============================  ======  ======  ==========  ===========
ends, hold at FF (ps)           stage   flat    median gap  largest gap
==============================  ======  ======  ==========  ===========
160 credit D pins               +27.23  +25.56  5.56        15.08
524 loads of the touched nets   +21.66  +17.75  2.77        15.08
1,148 ends beyond them          +19.09  +9.06   3.63        22.59
==============================  ======  ======  ==========  ===========

The worst ECO end (``g_bank[0]`` ``u_arbiter.last[0]/SI``) and the nine others
under 30 ps in the stage have gaps of 0.8 to 3.9 ps. The largest gap, at
``g_bank[6]`` ``res_entry[69]/D`` (+74.20 against +59.12 ps), is ground
capacitance on its new nets. All are positive flat, but that gap exceeds 15 ps,
so 15 ps does not cover the ECO's own ends, if only by 0.08 ps. The ends beyond
(160 register file pins) fall under the 25 ps margin above. The worst hold of
the design stays +3.41 ps flat (3.4 ps in 1.1).
We keep 15 ps for the ECO's repair all the same, because the ends that sit
near the margin have gaps under 4 ps and every end is positive in the flat
check. A later ECO that relies on the margin alone must take 16 ps for new
bank nets and 25 ps for register file ends, or time sign-off's extraction.

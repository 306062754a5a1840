Top IR drop after the grid rework
=================================

Layout of commit 54f20bb: the grid of *MSA plan*, section IR budget. The run
read a trial copy of the top's sign-off configuration that names that layout
and its bump sites, which the committed configuration now holds. The main
build's top layout, rebuilt afterwards from the same commit, wrote the same
bump sites byte for byte.

``signoff run ... --only power,ir``::

  PASS  power        4 of 4 items passed, 231 s
        note: each msa_slice counts with the 38.72 mW of its own run
  PASS  ir           2 of 2 items passed, 362 s
        drop/VDD: 1.0937 % (at most 1.9), 7.66 mV at g_bank[6].u_bank.u_rf.u_macro (127.732, 85.536)
        drop/VSS: 1.0236 % (at most 1.9), 7.17 mV at g_bank[6].u_bank.u_rf.u_macro (127.732, 85.152)
        note: static, with ideal supplies: VDD at the 560 points of power.sources; VSS at the 610 points of power.sources

The worst places, read from the command's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``:

=====================  ==============  ==============  ==============  ==============
place                  VDD before, mV  VDD after, mV   VSS before, mV  VSS after, mV
=====================  ==============  ==============  ==============  ==============
slice centres          34.0 to 35.8    5.7 to 6.1      22.9 to 32.2    4.9 to 5.0
register files         not read        7.7             not read        7.2
spine cells, worst     24.8            3.7             25.1            3.7
west and east strips   10.7            0.3             13.7            0.1
=====================  ==============  ==============  ==============  ==============

The shares of each layer are derived, not measured, because the analysis
gives voltages only at instance pins. By the derivation the mesh takes
about 0.7 mV, so the strips next to the bump columns read 0.1 to 0.3 mV.
The slice centres (about 6 mV) hold the derived 3.4 mV of the pin segments,
V6 arrays and M7, plus M8 and the mesh. The spine cells (3.7 mV) agree with
the slice's own 0.50% for the same M1 to M6 grid. The register files now set
the worst figure. The analysis draws their current at the middle of their
M4 bars, which only M5 straps join, and that case was not derived.

With the slice's own 0.50% the sum is 1.59% against the specification's
2.5%. Current density was not judged, as the command does not judge it.

Top sign-off on the reworked grid
=================================

The top was laid out again from the floorplan with the grid of commit
54f20bb (*MSA plan*, section IR budget), with the synthesized netlist and
the routed slice views unchanged. The run left out the bench, coverage,
mutant and gate-level simulation checks, which read the testbench that was
being extended at the time::

  signoff run signoff/msa_top.toml --only size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults
  FAIL  ir           2 of 3 items passed, 461 s
        fail pending/*: nothing fails under the pending row msa_top:ir: remove the row
  ERROR goals        1 of 3 items passed, 0 s
        error bench_copies_per_kcycle: this run measured no figure bench_copies_per_kcycle
  SIGNOFF FAIL msa_top (not signed off): 21 passed; failed: ir, goals

The IR row was removed from the pending list. The goals need the bench's
figures, which this run did not measure. Every layout, timing, deck and
equivalence check passed.

=========================  ==============  ==============
figure                     signoff-top-03  signoff-top-04
=========================  ==============  ==============
setup slack, SS            +146.7 ps       +117.5 ps
hold slack, FF             +3.0 ps         +9.6 ps
clock skew                 23.2 ps         33.0 ps
IR drop, VDD               not run         1.09%
power                      not run         215.46 mW
placed cells (own)         49,109          51,017
cell area                  6,509.7 um2     6,542.8 um2
die area                   50,706 um2      50,706 um2
router violations, DRC     0, 0            0, 0
=========================  ==============  ==============

Setup lost 29 ps, and the top gained 1,900 cells. The new grid leaves
fewer M7 tracks over the slices next to their centre lines and adds the
upper via stacks there, so the router and the repair on global routes found
a different result. Neither was studied further, since both stay well
within their limits.

Project checks on this layout
-----------------------------

The skew, flat timing, scan shift and four-state reset checks read this
run's final netlists and parasitics (``TOP_FINAL=build/signoff_top_grid``)::

  core_clk func SS: late arrival spread SKEW_SS ps over 19373 flops
  core_clk func FF: late arrival spread 39.7 ps over 19373 flops
  setup func SS: worst slack 119.9 ps, total 0.0 ps, 0 endpoints below zero
  hold func FF: worst slack 12.8 ps, total 0.0 ps, 0 endpoints below zero
  check-flat-timing func SS, func FF, shift SS, shift FF: PASS
  check-scan: PASS (msa_top, 8 chains)
  check-xprop: PASS (netlist, seed 1)

The ten worst hold paths at FF in the command's own report run from the
pipe ports into slice 0's lane data pins, where the required time comes from
the slice's FF view, and from the register port into the front end's
command registers. None of them passes through a register file, whose
timing view is typical only.

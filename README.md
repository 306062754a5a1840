# MSA: mirror session and truncation arbiter

The MSA is the egress mirror block of a 25.6 Tb/s switch. It takes mirror requests from the eight lanes of the four packet pipes, samples them 1 in N per session, cuts each copy to the session's snap length, polices each session's mirror bandwidth with a byte-credit bucket, and enqueues passing copies on four mirror-queue ports. A register port on its own 100 MHz clock programs the 1,024 sessions and reads the counters. It is built in ASAP7 on LVT, RVT and SRAM-flavour cells only (no SLVT), in two speed grades: 800 MHz and 900 MHz at SS (0.63 V, 100 C).

The pipe slice (`msa_slice`, four 256x64 SRAMs and two 128x64 register files) is hardened once and placed four times. The top (`msa_top`) holds eight budget banks on 128x64 register files, the input and output crossbars and the register port. The RTL was frozen at commit 41a0eaa. Release 1.6 mends its register front end in place, so that a `DESC_HI` write cut off by `reg_rst_n` never commits a low half that the host did not write, and the 1.2 design changes it only by the patches in `eco/`. At 800 MHz the 1.2 top is an ECO on the routed 1.1 top (`msa_top_eco`), and both keep the outline and pins of the shipped 1.2 top (`flow/pins/msa_top.def`). The 900 MHz grade is a layout of the 1.2 sources with the paired drop-count read `DROPS_PAIR[s]` of release 1.4 at 1.111 ns, with spare cells and the die, pins and bump sites of the 1.2 top (`msa_top_900`, signed off also as `msa_top_900_meco`). The compact derivative of release 1.5 (`msa_slice_compact`, `msa_top_compact`) is the 1.2 design at 800 MHz with the lane FIFO depth at 12, laid out in a die 8% smaller with the 1.2 ports and pin order. Release 1.6 lays out every top again.

<img src="doc/images/msa_top_compact_routed.png" alt="Routed top of the compact derivative, four slices around the spine" width="320">

The routed top of the compact derivative, 236.736 x 196.560 um, with its signal wires (run release-09, `make compact-pictures`).

## Targets and results

The 800 MHz and 900 MHz columns are the levels that each grade's hand-off ships. Timing is with 5% OCV and 35 ps of setup uncertainty, at 1.25 ns for the 800 MHz grade and 1.111 ns for the 900 MHz grade. Checks that run across the hierarchy are given in the top's column. Every figure comes from run release-09, the clean rebuild of commit 600d7ad (`runs/release-09.rst`). The slices' layouts are those of release 1.5, and their figures did not change.

| Target | Limit | 800 MHz slice (`msa_slice`) | 800 MHz top (`msa_top_eco`) | 900 MHz slice (`msa_slice_900`) | 900 MHz top (`msa_top_900`, `msa_top_900_meco`) | Compact slice (`msa_slice_compact`) | Compact top (`msa_top_compact`) |
|---|---|---|---|---|---|---|---|
| Setup at SS, func and shift | >= 0 ps (800 MHz top: +100 ps) | +110.2 ps | +141.5 ps | +42.8 ps | +31.2 ps | +86.6 ps | +143.9 ps |
| Hold at SS, TT and FF | >= 0 ps | +14.8 ps (FF) | +13.5 ps (FF) | +10.4 ps (FF) | +14.9 ps (FF) | +11.8 ps (FF) | +15.3 ps (FF) |
| Setup and hold flat across the hierarchy, func and shift, SS and FF | >= 0 ps | | +145.9 ps, +13.5 ps | | +29.8 ps, +14.7 ps | | +146.1 ps, +15.3 ps |
| Crosstalk bound: flat setup at SS with coupling doubled, hold at FF with coupling removed | >= 0 ps | | +28.6 ps, +6.8 ps | | +5.2 ps, +7.9 ps | | +80.1 ps, +10.5 ps |
| core_clk skew across the hierarchy, SS and FF | <= 100 ps | | 56.6 ps, 31.9 ps | | 59.0 ps, 37.4 ps | | 55.9 ps, 36.5 ps |
| Static IR drop at TT, VDD and VSS | 0.6% slice, 1.9% top | 0.498%, 0.504% | 1.093%, 1.022% | 0.558%, 0.565% | 1.223%, 1.144% | 0.516%, 0.514% | 1.508%, 1.571% |
| SLVT instances in the final netlists | 0 | 0 of 14,662 | 0 of 39,683 | 0 of 12,985 | 0 of 41,636 | 0 of 9,884 | 0 of 41,600 |
| Scan shift through all eight chains | pass | pass | pass | pass | pass | pass | pass |
| Four-state reset of the final netlists | pass | | pass | | pass | | pass |
| Idle standard-cell power against full load, final netlists | <= 15% | | 8.2%: 2.47 against 30.14 mW | | 8.7%: 2.92 against 33.69 mW | | 10.1%: 2.62 against 25.88 mW |
| Floorplan and scan rules | pass | | pass | pass | pass | pass | pass |
| Copies per 1,000 cycles at full load | >= 2,000 | | 2,000 | | 2,000 | | 2,000 |
| Request to enqueue, uncontended | <= 12 cycles | | 10 | | 10 | | 10 |
| Die outline and area | compact: 7,300 and 46,800 um2 | 82.944 x 95.040 um | 247.104 x 205.200 um, 50,706 um2, the outline and pins of the shipped 1.2 top (`make check-pins`) | 82.944 x 95.040 um | 247.104 x 205.200 um, kept from the 1.2 top (frozen check) | 77.328 x 90.720 um, 7,015.2 um2 | 236.736 x 196.560 um, 46,532.8 um2, 1.2 ports and pin order (frozen check) |

The records in `runs/` give the reports' lines behind each figure, and `runs/runs.csv` lists the runs.

## Release

Release 1.6 is commit 600d7ad, and run release-09 (`runs/release-09.rst`) is its clean rebuild. There `make signoff` built all eight levels in 204 minutes, passed all 64 of its steps, every project check on both grades and the compact derivative included, and ran each sign-off with `--release`:

```
SIGNOFF PASS msa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS msa_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
SIGNOFF PASS msa_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
SIGNOFF PASS msa_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS msa_top_900: 31 passed; not applicable: antenna, rebuilt, faults
SIGNOFF PASS msa_top_900_meco: 31 passed; not applicable: antenna, rebuilt, faults
SIGNOFF PASS msa_slice_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS msa_top_compact: 31 passed; not applicable: antenna, rebuilt, faults
```

`signoff/pending` is empty. `msa_top` is the 1.1 top with the mended front end, which is still built and signed off because the 1.2 ECO starts from its routed layout. `msa_top_900` and `msa_top_900_meco` sign off one layout, the 900 MHz top with `DROPS_PAIR`. Release 1.5 is commit 0635b65 (run release-08). What each release changed, with its figures, is in [*Release notes*](doc/releases.rst).

## Building and testing

`build/` is created by the first make call; nothing in it is committed.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: lock, design, bench, coverage and mutant checks at both levels and on the patched 1.2 sources, the KEEP mutants, the `DESC_HI` reset case at each grade and on its bad input, the pin check on its bad input, the lock check and the bench at 1.111 ns of both 900 MHz levels with the `DROPS_PAIR` mutants, the bench in both simulators and from random start states, the four-state reset check, the slice through placement with the stage checks, the floorplan rules, equivalence of the placed slice, the early sign-off of both levels, and for the compact derivative the lock check and the bench at 1.25 ns of both levels, the placed slice with the floorplan rules and the early sign-off of both levels. It ends with a line `ci: N passed, N failed`. |
| `make sim`, `make sim-four-state` | Every bench run in Verilator or in the four-state simulator |
| `make synth`, `make place` | Synthesis and layout through placement of both levels |
| `make check-xprop`, `make check-scan-placed` | Four-state reset check, scan shift check |
| `make check-skew`, `make check-flat-timing`, `make check-crosstalk` | core_clk skew, timing across the hierarchy, and the same timing at the crosstalk bounds, on the final netlists of both levels |
| `make check-power-ratio` | Idle against full-load standard-cell power on the final netlists with their parasitics |
| `make check-bump-sites`, `make check-bad-inputs` | The top's bump sites against its sign-off configuration, and the project checks on their bad inputs (the bump-site and hand-off checks have theirs in `check-bump-sites-bad` and `check-handoff-cases`) |
| `make eco-src`, `make eco-sim`, `make eco-mutants` | The patched 1.2 sources in `build/eco/src`, the patched bench in Verilator, and the mutants of the KEEP logic |
| `make desc-hi-reset`, `make desc-hi-reset-bad` | The bench case of a `DESC_HI` cut off by `reg_rst_n` (`eco/desc_hi_reset_tb.patch`), and the same case on the front end before the mend of 1.6, which must fail. The sign-off bench takes twelve runs at most, which each level's cases fill, so make runs this one. |
| `make check-pins`, `make check-pins-bad` | The outline and signal pins of the 1.1 and ECO'd tops against `flow/pins/msa_top.def`, the shipped 1.2 top's, and the check on a moved pin |
| `make eco-layout`, `make eco-paths`, `make eco-picture` | The layout ECO on the routed 1.1 top, the path from B and the debit loop on both tops, and the picture with the new cells marked |
| `make eco-check-NAME` | A project check on the ECO'd top (`flat-timing`, `crosstalk`, `skew`, `scan`, `xprop-final`, `power-ratio`, `floorplan`, `slvt`) |
| `make grade900-TARGET` | Any target above for the 900 MHz grade, in `build/grade900`, as in `make grade900-finish-top` or `make grade900-check-crosstalk`. Its top takes the pins of the 1.2 top, so `make eco-layout` comes first. |
| `make bound-paths` | Every setup end under 160 ps at the crosstalk bound, by class, with cell, wire and coupling delay |
| `make grade900-pair-mutants`, `grade900-check-spares`, `grade900-spare-coverage` | The `DROPS_PAIR` mutants on the 900 MHz sources, and the spare record check and coverage of the 900 MHz top |
| `make compact-TARGET` | Any target above for the compact derivative, in `build/compact`, as in `make compact-finish-top`, `make compact-check-crosstalk` or `make compact-spine-utilization`. It takes the pins of the 1.2 slice and top, so `make place-slice eco-layout` comes first. |
| `make check-lane-fifo-fill` | Lane `ready` against the FIFO's fill, and the bench with a probe in every lane FIFO (`make compact-check-lane-fifo-fill` at depth 12) |
| `make signoff` | All eight levels of both grades and the compact derivative from a clean checkout to GDS, then the sign-off command with `--release` and the project's checks (`scripts/signoff_steps.sh`); the three chains run side by side, one sign-off run at a time |
| `make handoff`, `make pictures` | The views for chip integration of both grades and the compact derivative, and pictures of the placed and routed layouts |

The metal-only `DROPS_PAIR` fix of release 1.4 is no longer needed, since the 900 MHz top is laid out from sources that carry the pair read. Its files stay in the tree outside the build and CI (`eco/meco.mk`, `eco/pair_binding.txt`, `eco/pair_choices.txt`, `eco/pair_delta.sv`, `eco/pair_delta.sdc`, `flow/meco_*.tcl`, `scripts/meco_*.py`, `scripts/gds_layers.py`, `tests/cases/meco`), and they run at commit 0635b65 (release 1.5), where `make grade900-meco-layout` builds the fix on its base.

`make handoff` builds the views that chip integration takes into `build/handoff/grade800`, `build/handoff/grade900` and `build/handoff/compact`, for each from the final layouts of its slice and top (the ECO'd top at 800 MHz, the fixed top of release 1.4 at 900 MHz, the compact top as laid out) and what the sign-off runs wrote for them, once the power-ratio check of each top has written its report. *MSA integration notes* (section Hand-off views) lists each view with its target. The hand-off never reruns the layout, and it stops when a layout differs from the one its sign-off run read. The whole `make signoff` took 200 minutes for all eight levels in run release-08.

The project's sign-off is the installed `signoff` command (`signoff run signoff/msa_slice.toml`, `signoff run signoff/msa_top.toml`, then `signoff run signoff/msa_top_eco.toml`, and for the 900 MHz grade `signoff run signoff/msa_slice_900.toml`, then `signoff run signoff/msa_top_900.toml` and `signoff run signoff/msa_top_900_meco.toml`, and for the compact derivative `signoff run signoff/msa_slice_compact.toml`, then `signoff run signoff/msa_top_compact.toml`). Only SIGNOFF PASS at every level, with every project check passing, signs the design off.

## Tools

Tools needed: the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout, Tcl, Python 3, the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the project's sign-off. The tools that the project needs, and which of them runs each step, are in `tools/README.rst`.

## Open items

- The `DESC_HI` reset case reads descriptors from replica 0 only, and sweeps whole `core_clk` cycles of the locked `reg_clk`, not sub-cycle phases (run desc-hi-reset-01).
- The 900 MHz top's crosstalk bound is +5.2 ps of setup, at a lane input path into slice 0's FIFO (run release-09).
- The locked bench passes a lane FIFO whose `ready` falls an entry early; only the fill probe of `make check-lane-fifo-fill` catches it (run lane-fifo-fill-01).
- A second placement seed is untried.
- Glitch noise and timing windows are not analysed.
- Four of the top's 30 mutants survive, because no port, register or bench output shows them (run mut-top-02).
- The register files and SRAMs have one timing view for all corners, so paths through them and their clock pins are estimates.
- Power and IR drop rest on the SRAM and register file allowances and on modelled bump sites, and glitch power is not counted.
- The 800 MHz slice's scan chains are stitched by location. The 900 MHz slice orders them down the clock tree.

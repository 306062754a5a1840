# MSA: mirror session and truncation arbiter

The MSA is the egress mirror block of a 25.6 Tb/s switch. It takes mirror requests from the eight lanes of the four packet pipes, samples them 1 in N per session, cuts each copy to the session's snap length, polices each session's mirror bandwidth with a byte-credit bucket, and enqueues passing copies on four mirror-queue ports. A register port on its own 100 MHz clock programs the 1,024 sessions and reads the counters. It is built in ASAP7 on LVT, RVT and SRAM-flavour cells only (no SLVT), in two speed grades: 800 MHz and 900 MHz at SS (0.63 V, 100 C).

The pipe slice (`msa_slice`, four 256x64 SRAMs and two 128x64 register files) is hardened once and placed four times. The top (`msa_top`) holds eight budget banks on 128x64 register files, the input and output crossbars and the register port.

![Routed 900 MHz top of release 1.4 with the DROPS_PAIR fix: the spare islands in grey, the 207 spares and the spare flop that the metal-only fix took in red](doc/images/msa_top_900_meco_routed.png)

The picture is drawn by `make grade900-meco-picture` from the fixed top of run meco-03 (`scripts/meco_picture.py`, copied to `doc/images`). The routed 1.3 top is `doc/images/msa_top_900_routed.png` (run release-05), and the 1.2 top with the cells of its ECO in red is `doc/images/msa_top_eco_routed.png` (run release-04).

Release 1.4 rebuilds the 900 MHz grade with spare cells in its base layers and adds the paired drop-count read `DROPS_PAIR[s]` to the routed top as a metal-only fix built from those spares, level `msa_top_900_meco` (*MSA plan*, Release 1.4). In the clean rebuild of commit 1abcade (run release-07, `runs/release-07.rst`) the sign-off command gave SIGNOFF PASS at all six levels, and again with `--release`: `msa_slice`, `msa_top` and `msa_top_eco` (the 800 MHz grade, as in 1.2), `msa_slice_900`, `msa_top_900` (the base with spares) and `msa_top_900_meco` (the fixed top), and every project check passed on both grades, the fixed top's crosstalk bound included. `signoff/pending` is empty. The first fix of 1.4 (commit 96e1661, run release-06) missed that bound by 142.4 ps; the fix of 1abcade takes the pair flag with the command (run meco-03).

Release 1.3 adds the 900 MHz grade of the 1.2 design and is signed off at five levels. In the clean rebuild of commit 1a5f60d (run release-05, `runs/release-05.rst`) the sign-off command gave SIGNOFF PASS for `msa_slice`, `msa_top` and `msa_top_eco` (the 800 MHz grade, as in 1.2) and for `msa_slice_900` and `msa_top_900` (the 900 MHz grade), and every project check passed on both grades. `signoff/pending` is empty.

Release 1.2 is signed off at three levels. In the clean rebuild of commit e734857 (run release-04, `runs/release-04.rst`) the sign-off command gave SIGNOFF PASS for `msa_slice`, for `msa_top` (the frozen 1.1 top, rebuilt) and for `msa_top_eco` (the 1.2 top, an ECO on the routed 1.1 top), and every project check passed. `signoff/pending` is empty. Release 1.1 is commit 72c5ee0 and release 1.0 commit f5113c5. The 1.1 RTL is frozen at commit 41a0eaa, release 1.2 changes it only by the patches in `eco/`, and the die outline is 247.104 x 205.200 um.

The project's sign-off is the installed `signoff` command (`signoff run signoff/msa_slice.toml`, `signoff run signoff/msa_top.toml`, then `signoff run signoff/msa_top_eco.toml`, and for the 900 MHz grade `signoff run signoff/msa_slice_900.toml`, then `signoff run signoff/msa_top_900.toml` and `signoff run signoff/msa_top_900_meco.toml`). The tools that the project needs, and which of them runs each step, are in `tools/README.rst`. Only SIGNOFF PASS at every level, with every project check below passing, signs the design off.

## Targets and results

Figures are from run release-05, the clean rebuild of commit 1a5f60d: the sign-off command's runs of each level and the project checks that `make signoff` runs after them (`runs/release-05.rst`). The 800 MHz columns are the slice and the 1.2 top (`msa_top_eco`), which gave the figures of release-04 again; the rebuilt 1.1 top gave those of release-03. Timing is with 5% OCV and 35 ps of setup uncertainty, at 1.25 ns and at 1.111 ns. In runs release-06 and release-07, the clean rebuilds of release 1.4, the 800 MHz levels and their checks gave these figures again; the 900 MHz columns are release 1.3's, and release 1.4's 900 MHz figures follow in the next table.

| Target | Limit | Slice, 800 MHz | Top 1.2, 800 MHz | Slice, 900 MHz | Top, 900 MHz |
|---|---|---|---|---|---|
| Setup at SS, func and shift | >= 0 ps (800 MHz top: +100 ps) | +110.2 ps | +111.0 ps | +46.5 ps | +54.1 ps |
| Hold at SS, TT and FF | >= 0 ps | +14.8 ps (FF) | +13.2 ps (FF) | +11.5 ps (FF) | +13.2 ps (FF) |
| Setup and hold flat across the hierarchy, func and shift, SS and FF | >= 0 ps | | +111.0 ps, +13.2 ps | | +52.7 ps, +11.5 ps (check-flat-timing) |
| Crosstalk bound: flat setup at SS with coupling doubled, hold at FF with coupling removed | >= 0 ps | | +17.4 ps, +3.4 ps | | +21.8 ps, +7.0 ps (check-crosstalk) |
| SLVT instances in the final netlists | 0 | 0 | 0 | 0 | 0 |
| core_clk skew across the hierarchy, SS and FF | <= 100 ps | | 66.0 ps, 41.6 ps | | 54.9 ps, 27.1 ps over all 19,373 clock pins (check-skew) |
| Static IR drop at TT, VDD and VSS | 0.6% slice, 1.9% top | 0.50% | 1.10%, 1.02% | 0.558%, 0.565% | 1.22%, 1.14% |
| Idle standard-cell power against full load, final netlists | <= 15% | | 8.1%: 2.42 against 29.88 mW | | 8.3%: 2.76 against 33.32 mW (check-power-ratio) |
| Total power on the workload, memory allowances included | | 38.72 mW | 214.80 mW | 43.43 mW | 240.77 mW |
| Copies per 1,000 cycles at full load | >= 2,000 | | 2,000 | | 2,000 (bench test=workload at 1.111 ns) |
| Request to enqueue, uncontended | <= 12 cycles | | 10 | | 10 (bench test=latency) |
| DRC, LVS, router markers | 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 99.4%, 98.5% | 100%, 100% | 99.4%, 98.5% |
| Mutants caught, all and control | >= 85%, 70% | 96.7%, 100% | 86.7%, 85%; KEEP mutants 14 of 14 | 96.7%, 100% | 86.7%, 85% |
| Scan shift through every chain | pass | 8 chains | 8 chains | 8 chains | 8 chains of about 2,435 flops (check-scan) |
| Drop-in: ports, pins, pin order, outline of the 1.2 top | kept | | | | kept (sign-off frozen check) |
| ECO size: cells added, moved, removed | at most 800, 0, 0 | | 685, 0, 0 | | |
| Placed cells | 24,000 slice, 112,000 in all, estimated | 14,656 | 38,856 own, 97,480 in all | 14,399 | 38,943 own, 96,539 in all |
| Standard-cell area | | 2,031.5 um2 | 5,739.1 um2 own | 2,009.5 um2 | 5,713.0 um2 own |

The run table is `runs/runs.csv`, and the records in `runs/` give the reports' lines behind each figure.

### Release 1.4, 900 MHz grade

Figures from run release-07, the clean rebuild of commit 1abcade: the sign-off runs of the slice, the base with spares and the fixed top, with the project checks of `make signoff` run on each (`runs/release-07.rst`). They equal those of runs spares-02 and meco-03, whose layouts the release rebuilt unchanged.

| Target | Limit | Slice, 900 MHz | Top with spares | Fixed top (`msa_top_900_meco`) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS |
| Setup at SS, func and shift | >= 0 ps | +42.8 ps | +61.5 ps | +54.1 ps |
| Hold, every corner | >= 0 ps | +10.4 ps (FF) | +14.9 ps (FF) | +14.0 ps (FF) |
| Flat setup and hold, func and shift, SS and FF | >= 0 ps | | +43.2 ps, +14.1 ps | +43.2 ps, +13.3 ps |
| Crosstalk bound, setup at SS x2, hold at FF x0 | >= 0 ps | | +9.4 ps, +7.9 ps | +9.4 ps, +7.9 ps |
| core_clk skew across the hierarchy, SS and FF | <= 100 ps | | 64.4 ps, 35.6 ps | 68.3 ps, 37.6 ps |
| Static IR drop, worst rail | 0.6% slice, 1.9% top | 0.565% | 1.22% | 1.22% |
| Idle standard-cell power against full load | <= 15% | | 8.5%: 2.85 against 33.61 mW | 8.5%: 2.87 against 33.70 mW |
| SLVT instances, scan shift, four-state reset, floorplan and scan rules | 0, pass | pass | pass | pass |
| Copies per 1,000 cycles, latency | >= 2,000, <= 12 cycles | | 2,000, 10 | 2,000, 10 |
| Sweep of 512 `DROPS_PAIR` reads | <= 72,000 cycles | | | 27,625 cycles (30.7 us) |
| Cells added, removed, moved, resized by the fix | 0 | | | 0, 0, 0, 0 |
| Nets rerouted by the fix | <= nets changed (376) | | | 376 |
| Spare cells (and tie cells) | about 1,300 to 1,600 at the top, about 2% in the slice | 280 (48) | 1,584 (246) | 207 and 1 flop used |
| Own cells, standard-cell area | | 12,979, 1,981.7 um2 | 40,738, 5,899.3 um2 | the same |

## Release notes

Version 1.4 is commit 1abcade (run release-07, `runs/release-07.rst`). Release 1.3 is commit 1a5f60d. Commit 96e1661 (run release-06) held the first fix, which missed the crosstalk bound.

- The 900 MHz grade is rebuilt with islands of spare cells in its base layers: 1,584 spares at the top in bank, register core and coverage islands, and 280 in the slice, LVT only, inputs tied through their island's tie cells, flops on the scan chains and sinks of the clock tree, every spare fixed after the tree (*MSA plan*, Release 1.4). `make grade900-check-spares` holds each to its insertion record, and `make grade900-spare-coverage` gives its reach (runs spares-01, spares-02).
- `DROPS_PAIR[s]` at 0x2400 + s for even s reads and clears the drop counts of sessions s and s + 1 in one access, so 512 accesses sweep all counts in 27,625 cycles, inside the 72,000-cycle interval (*MSA interface*, Register map, and *MSA integration notes*). It is added to the routed base as a metal-only fix, level `msa_top_900_meco`: the register core takes a pair read as the even session's drop-count read with a flag beside it, on a spare flop, so no new gate stands after the captured address; 207 spares and the flop, no cell added, removed, moved or resized, only the 376 changed nets routed with every other net held, twelve masks (M2 to M7 and V1 to V6) changed (run meco-03).
- The hand-off of the 900 MHz grade ships the fixed top: its database and extraction are read from the fix's spliced DEF (`flow/meco_final.tcl`), and its views, constraints and reports come from the `msa_top_900_meco` sign-off run and checks.
- Open: a second placement seed, glitch noise analysis, four top mutants that no bench output shows (run mut-top-02) and one timing view of the memories, as before. The 800 MHz grade does not change.

| Figure | 1.3, 900 MHz (1a5f60d, release-05) | 1.4, 900 MHz (1abcade, release-07) |
|---|---|---|
| Setup at SS, slice, base top, fixed top | +46.5 ps, +54.1 ps | +42.8 ps, +61.5 ps, +54.1 ps |
| Hold at FF, slice, base top, fixed top | +11.5 ps, +13.2 ps | +10.4 ps, +14.9 ps, +14.0 ps |
| Crosstalk bound, setup, base and fixed top | +21.8 ps | +9.4 ps, +9.4 ps |
| core_clk skew, SS and FF, base and fixed top | 54.9 ps, 27.1 ps | 64.4 ps, 35.6 ps; 68.3 ps, 37.6 ps |
| Own cells, slice and top | 14,399, 38,943 | 12,979, 40,738 |
| Spare cells, slice and top | none | 280, 1,584 (with 48 and 246 tie cells) |
| Standard-cell area, slice and top | 2,009.5 um2, 5,713.0 um2 | 1,981.7 um2, 5,899.3 um2 |
| Placed utilization, slice and spine | 51.8%, 40.7% | 52.7%, 42.1% |
| Standard-cell power, full load and idle | 33.32 mW, 2.76 mW (8.3%) | base 33.61 mW, 2.85 mW (8.5%); fixed top 33.70 mW, 2.87 mW (8.5%) |
| IR drop, slice and top, worst rail | 0.565%, 1.22% | 0.565%, 1.22% |
| Latency, uncontended | 10 cycles | 10 cycles |
| Sweep of all drop counts | 1,024 reads, about 82 us | 512 pair reads, 27,625 cycles (30.7 us) |
| The fix: cells used, layers changed | | 207 spares and 1 spare flop; M2 to M7 and V1 to V6 |

Version 1.3, with figures from commit 1a5f60d (run release-05, `runs/release-05.rst`). Release 1.2 is commit e734857.

- A 900 MHz grade of the 1.2 design, KEEP included: `core_clk` 1.111 ns at SS on the same trimmed cell list without SLVT, with pipe lanes at 555.5 ps and enqueue ports at 444.4 ps. It is a drop-in for 1.2, with the same die, pins, pin order, layers, grid and bump sites, which the frozen check of `msa_top_900` confirms against the routed 1.2 top. The 800 MHz grade is unchanged and built beside it.
- The grade is a fresh layout of the 1.2 sources with no RTL change. `make grade900-TARGET` builds it in `build/grade900`, and its levels `msa_slice_900` and `msa_top_900` run the locked 1.2 bench at 1.111 ns (*MSA plan*, Release 1.3).
- Its repair at the crosstalk bounds times with sign-off's own extraction of the routed layout, and is the last hold repair of both levels. Its slice orders its scan chains down the clock tree and repairs hold only at ends that miss (`runs/grade900-02.rst`).
- *MSA integration notes* give both grades: 112.5 Mb/s per unit of R at 900 MHz with the nearest R for each rate, a drop-count read interval of 72,000 cycles (80 us at 900 MHz), and the lane counters read every 4 x 10^9 cycles.

| Figure | 1.2, 800 MHz (e734857, release-04) | 1.3, 900 MHz (1a5f60d, release-05) |
|---|---|---|
| core_clk period | 1.25 ns | 1.111 ns |
| Setup at SS, slice and top | +110.2 ps, +111.0 ps | +46.5 ps, +54.1 ps |
| Hold at FF, slice and top | +14.8 ps, +13.2 ps | +11.5 ps, +13.2 ps |
| Debit loop, worst end at the crosstalk bound | +17.4 ps | +91.4 ps |
| Slice's worst end at the crosstalk bound | +28.6 ps (lookup read data) | +21.8 ps (lookup SRAM address) |
| Crosstalk bound, setup at SS and hold at FF | +17.4 ps, +3.4 ps | +21.8 ps, +7.0 ps |
| core_clk skew across the hierarchy, SS and FF | 66.0 ps, 41.6 ps | 54.9 ps, 27.1 ps |
| Own cells, slice and top | 14,656, 38,856 | 14,399, 38,943 |
| Standard-cell area, slice and top | 2,031.5 um2, 5,739.1 um2 | 2,009.5 um2, 5,713.0 um2 |
| Standard-cell power, full load and idle | 29.88 mW, 2.42 mW (8.1%) | 33.32 mW, 2.76 mW (8.3%) |
| Static IR drop, slice and top (worst rail) | 0.50%, 1.10% | 0.565%, 1.22% |
| Latency, uncontended | 10 cycles | 10 cycles |

The plan had put the bound near -122 ps at 1.111 ns by taking 139 ps from each 1.2 path (`runs/bound-paths-04.rst`). The first runs met it at +2.7 ps, because synthesis, placement and repair all aimed at the new period (`runs/grade900-01.rst`), and the repair on sign-off's extraction took it to +21.8 ps. Twice the spacing on the descriptor read nets was tried and dropped. Still open: placement seeds other than 1 are untried, glitch noise and timing windows are not analysed, and the four invisible top mutants and the single timing view of the memories are as in 1.0.

Version 1.2, with figures from commit e734857 (run release-04, `runs/release-04.rst`). Release 1.1 is commit 72c5ee0.

- Bit 15 of `BUDGET[s]` is KEEP. A budget write with KEEP at 1 sets B and R and keeps the credit, cut to the new 16 x B where it is larger, so software can retune a session that carries traffic without granting a burst (*MSA interface*, Byte budget). Release 1.1 ignores the bit.
- The change is built as an ECO on the routed 1.1 top, which `make` still builds and signs off from the frozen sources. The RTL, model and bench changes are patches in `eco/`. Each bank gains 79 cells of new logic and a buffer for its forward select, wired to the nearest buffered copies of the captured command, and no start cell moves, is resized or is removed (`runs/eco-keep-01.rst`, *MSA plan*, Release 1.2).
- The new level `msa_top_eco` signs off the ECO'd top, with a frozen table on the 1.1 top and equivalence to the synthesized patched RTL. The project's checks all run on it.
- The flow's own timing reads hold at the register files up to 23.5 ps better than the flat check, because its extraction keeps more capacitance to ground (`runs/extraction-trace.rst`). The ECO's repair keeps the 15 ps margin, which its own ends need (largest gap 15.1 ps at an end with 74 ps of slack).

| Figure, top | 1.1 (72c5ee0, release-03) | 1.2 (e734857, release-04) |
|---|---|---|
| Own routed cells | 38,171 | 38,856 |
| Cells added, moved, removed by the ECO | | 685, 0, 0 (632 logic, 8 forward-select buffers, 45 repair buffers) |
| Nets rerouted | | 1,792 |
| Setup at SS | +144.5 ps | +111.0 ps, on the debit loop of bank 4 |
| Hold (FF) | +13.1 ps | +13.2 ps |
| Debit loop, worst bank, flow's timing at SS | +144.4 ps | +97.9 ps (sign-off: +111.0 ps) |
| Path from the captured B, worst bank, flow's timing at SS | +327.2 ps | +153.3 ps |
| Crosstalk bound, setup at SS and hold at FF | +28.6 ps and +3.4 ps | +17.4 ps and +3.4 ps |
| Standard-cell power, idle and full load | 2.41 mW and 29.78 mW (8.1%) | 2.42 mW and 29.88 mW (8.1%) |
| Static IR drop, VDD and VSS | 1.09% and 1.02% | 1.10% and 1.02% |

The path from B keeps 153 ps, so no multicycle path is used. Still open in 1.2: the slice's scan chains are stitched by location, placement seeds other than 1 are untried, glitch noise is not analysed, and the four invisible top mutants and the single timing view of the memories are as in 1.0.

Version 1.1, with figures from commit 72c5ee0 (run release-03, `runs/release-03.rst`). It keeps the RTL, outline, pins, slice and register file positions and power grid of 1.0 and takes the repair cells out of the top at their causes.

- The top's scan chains are ordered down the clock tree once it stands, so that neighbouring flops share it (`runs/scan-order.rst`).
- Hold repair at the top pads only the ends that miss the 15 ps margin (`runs/hold-repair.rst`).
- The router no longer buffers long nets against crosstalk by their length. `make check-crosstalk` bounds crosstalk delay on the final layout instead, and a new layout stage after detailed routing repairs the ends that miss at that bound, at both levels. It mended four lookup ends of the slice that the bound failed by up to 57.9 ps in 1.0 (`runs/crosstalk-01.rst`, `runs/crosstalk-02.rst`). Glitch noise is not analysed.
- Place regions that keep each bank's logic beside its register file were tried and not adopted (`runs/bank-regions.rst`).

| Figure, top | 1.0 (f5113c5, release-02) | 1.1 (72c5ee0, release-03) |
|---|---|---|
| Own routed cells | 51,017 | 38,171 |
| Standard-cell area | 6,542.8 um2 | 5,663.5 um2 (-13.4%) |
| Hold buffers in the final netlist | 6,470 | 587 |
| Repair buffers of global route in the final netlist | 6,842 | 83 |
| Setup at SS | +117.5 ps | +144.5 ps |
| Hold (FF) | +9.6 ps | +13.1 ps |
| Crosstalk bound, setup at SS and hold at FF | -57.9 ps and +7.4 ps (crosstalk-01) | +28.6 ps and +3.4 ps |
| Standard-cell power, idle and full load | 2.46 mW and 30.54 mW (8.1%) | 2.41 mW and 29.78 mW (8.1%) |

The crosstalk bound times the whole design flat, and its failure in 1.0 lay in the slice. The slice has 46 more cells than in 1.0 (14,656), all hold buffers of the new stage.

Version 1.0, with figures from commit f5113c5 (run release-02, `runs/release-02.rst`).

- Both levels pass the sign-off command, with no pending item, and every project check passes.
- The hand-off views are built by `make handoff` (see below and *MSA integration notes*).
- Known limits of the figures, none of them a missed target:
  - Four of the top's 30 mutants survive. No port or register can see them (`runs/mut-top-02.rst`).
  - The register files and SRAMs have one timing view for all corners, so paths through them and their clock pins are estimates.
  - Power and IR drop rest on the SRAM and register file allowances and on modelled bump sites, and glitch power is not counted.
  - Crosstalk is not analysed by the sign-off command. The router's own cures put about 6,000 buffers on long spine nets (`runs/top-repair-buffers.rst`). Release 1.1 removes them and bounds crosstalk delay instead.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (field package, SRAM, clock-gate and synchronizer wrappers), `slice/`, `top/` |
| `tb/` | Reference model, self-checking top-level testbench, macro and clock-gate models, a four-state reset bench |
| `eco/` | Release 1.2 as patches on the 1.1 RTL and bench, the new logic of one bank for the layout ECO, and their make fragments |
| `constraints/` | SDC by level and mode (`func`, `shift`), with `_900` files for the 900 MHz grade |
| `flow/` | Layout scripts by stage, their settings by level (and the 900 MHz grade's overrides, `settings/LEVEL_900.tcl`), make fragments |
| `scripts/` | Cell list, SLVT count, floorplan rules, scan, power-ratio, skew, flat-timing and crosstalk checks |
| `signoff/` | Sign-off configurations of the five levels, locked limits and the pending list |
| `designs/` | Design descriptions read by the sign-off command |
| `doc/` | Plan, interface, design review, integration notes |
| `runs/` | Run table and run records |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `tests/cases/` | Bad inputs that each project check must refuse |

## Building and testing

Tools needed: the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout, Tcl, Python 3, the ASAP7 kit under `$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the project's sign-off.

`build/` is created by the first make call; nothing in it is committed.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: lock, design, bench, coverage and mutant checks at both levels and on the patched 1.2 sources, the KEEP mutants, the lock check and the bench at 1.111 ns of both 900 MHz levels, the bench in both simulators and from random start states, the four-state reset check, the slice through placement with the stage checks, the floorplan rules, equivalence of the placed slice, the early sign-off of both levels. It ends with a line `ci: N passed, N failed`. |
| `make sim`, `make sim-four-state` | Every bench run in Verilator or in the four-state simulator |
| `make synth`, `make place` | Synthesis and layout through placement of both levels |
| `make check-xprop`, `make check-scan-placed` | Four-state reset check, scan shift check |
| `make check-skew`, `make check-flat-timing`, `make check-crosstalk` | core_clk skew, timing across the hierarchy, and the same timing at the crosstalk bounds, on the final netlists of both levels |
| `make check-power-ratio` | Idle against full-load standard-cell power on the final netlists with their parasitics |
| `make check-bump-sites`, `make check-bad-inputs` | The top's bump sites against its sign-off configuration, and the project checks on their bad inputs (the bump-site and hand-off checks have theirs in `check-bump-sites-bad` and `check-handoff-cases`) |
| `make eco-src`, `make eco-sim`, `make eco-mutants` | The patched 1.2 sources in `build/eco/src`, the patched bench in Verilator, and the mutants of the KEEP logic |
| `make eco-layout`, `make eco-paths`, `make eco-picture` | The layout ECO on the routed 1.1 top, the path from B and the debit loop on both tops, and the picture with the new cells marked |
| `make eco-check-NAME` | A project check on the ECO'd top (`flat-timing`, `crosstalk`, `skew`, `scan`, `xprop-final`, `power-ratio`, `floorplan`, `slvt`) |
| `make grade900-TARGET` | Any target above for the 900 MHz grade, in `build/grade900`, as in `make grade900-finish-top` or `make grade900-check-crosstalk`. Its top takes the pins of the 1.2 top, so `make eco-layout` comes first. |
| `make bound-paths` | Every setup end under 160 ps at the crosstalk bound, by class, with cell, wire and coupling delay |
| `make grade900-meco-layout`, `grade900-meco-mutants`, `grade900-meco-check-NAME`, `grade900-check-spares`, `grade900-spare-coverage`, `grade900-meco-layers`, `grade900-meco-picture` | Release 1.4: the metal-only `DROPS_PAIR` fix on the routed 900 MHz top with spares, its mutants, the project checks on the fixed top, the spare record check and coverage, the masks that the fix changes, and its picture |
| `make signoff` | Every level of both grades from a clean checkout to GDS, then the sign-off command and the project's checks (`scripts/signoff_steps.sh`); the two grades run side by side, one sign-off run at a time |
| `make handoff`, `make pictures` | The views for chip integration of both grades, and pictures of the placed and routed layouts |

`make handoff` builds the views that chip integration takes into `build/handoff/grade800` and `build/handoff/grade900`, for each grade from the final layouts of its slice and top (the ECO'd top at 800 MHz, the fixed top of release 1.4 at 900 MHz) and what the sign-off runs wrote for them, once the power-ratio check of each top has written its report. *MSA integration notes* (section Hand-off views) lists each view with its target. The hand-off never reruns the layout, and it stops when a layout differs from the one its sign-off run read. In run release-02 it took 296 s in all: each corner of the top's Liberty, with its LEF at SS, 5 to 6 s, each constraint file with its check 5 s for the slice and 15 s for the top, the clock insertion delays 107 s at SS and 115 s at FF, the GDS merge check 7 s, the SLVT count of the four netlists 6 s and the pin list 0.3 s. Each copied database, GDS, netlist and parasitics file took under 0.2 s. The whole `make signoff` took 166 minutes in run release-05, with both grades side by side and one sign-off run at a time: the steps of the 800 MHz chain 126 minutes, those of the 900 MHz chain 97 minutes (with the waits for the lock) besides 60 minutes of waiting for the 1.2 top, then the hand-off of both grades 10 minutes (`runs/release-05.rst`). With the fixed top of release 1.4 it took 205 minutes in run release-06: the 800 MHz chain 122 minutes, the 900 MHz chain 139 minutes besides 56 minutes of waiting for the 1.2 top, and the hand-off 10 minutes, while the `--release` runs of the levels shared the lock (`runs/release-06.rst`), and 180 minutes in run release-07 (`runs/release-07.rst`).

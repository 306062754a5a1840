# MSA: mirror session and truncation arbiter

The MSA is the egress mirror block of a 25.6 Tb/s switch. It takes mirror requests from the eight lanes of the four packet pipes, samples them 1 in N per session, cuts each copy to the session's snap length, polices each session's mirror bandwidth with a byte-credit bucket, and enqueues passing copies on four mirror-queue ports. A register port on its own 100 MHz clock programs the 1,024 sessions and reads the counters. It is built in ASAP7 on LVT, RVT and SRAM-flavour cells only (no SLVT), at 800 MHz at SS (0.63 V, 100 C).

The pipe slice (`msa_slice`, four 256x64 SRAMs and two 128x64 register files) is hardened once and placed four times. The top (`msa_top`) holds eight budget banks on 128x64 register files, the input and output crossbars and the register port.

![Routed top: four slices 2 x 2 and the routed spine with the eight bank register files](doc/images/msa_top_routed.png)

Release 1.1 is signed off at both levels. In the clean rebuild of commit 72c5ee0 (run release-03, `runs/release-03.rst`) the sign-off command gave SIGNOFF PASS for `msa_slice` and for `msa_top`, and every project check passed. `signoff/pending` is empty. Release 1.0 is commit f5113c5. The RTL is frozen at commit 41a0eaa and the die outline at 247.104 x 205.200 um.

The project's sign-off is the installed `signoff` command (`signoff run signoff/msa_slice.toml`, then `signoff run signoff/msa_top.toml`). Only SIGNOFF PASS at both levels, with every project check below passing, signs the design off.

## Targets and results

Figures are from run release-03, the clean rebuild of commit 72c5ee0: the sign-off command's runs of both levels and the project checks that `make signoff` runs after them. Timing is at 800 MHz with 5% OCV and 35 ps of setup uncertainty.

| Target | Limit | Slice | Top |
|---|---|---|---|
| Setup at SS, func and shift | >= 0 ps (top: +100 ps for 1.1) | +110.2 ps | +144.5 ps |
| Hold at SS, TT and FF | >= 0 ps | +14.8 ps (FF) | +13.1 ps (FF) |
| Setup and hold flat across the hierarchy, func and shift, SS and FF | >= 0 ps | | setup +149.4 ps, hold +13.1 ps (check-flat-timing) |
| Crosstalk bound: flat setup at SS with coupling doubled, hold at FF with coupling removed | >= 0 ps | | setup +28.6 ps, hold +3.4 ps (check-crosstalk) |
| SLVT instances in the final netlists | 0 | 0 | 0 |
| core_clk skew across the hierarchy | <= 100 ps | | 66.0 ps at SS, 41.6 ps at FF over all 19,373 clock pins (check-skew) |
| Static IR drop at TT | 0.6% slice, 1.9% top | 0.50% | 1.09% (VDD), 1.02% (VSS) |
| Idle standard-cell power against full load, final netlists | <= 15% | | 8.1%: 2.41 mW against 29.78 mW (check-power-ratio) |
| Total power on the workload, SRAM allowances included | | 38.72 mW | 214.70 mW |
| Copies per 1,000 cycles at full load | >= 2,000 | | 2,000 (bench test=workload) |
| Request to enqueue, uncontended | <= 12 cycles | | 10 (bench test=latency) |
| DRC, LVS, router markers | 0 | 0, pass, 0 | 0, pass, 0 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 99.4%, 98.5% |
| Mutants caught, all and control | >= 85%, 70% | 96.7%, 100% | 86.7%, 85% |
| Scan shift through every chain | pass | 8 chains | 8 chains of about 2,435 flops (check-scan) |
| Placed cells | 24,000 slice, 112,000 in all, estimated; top's own at most 43,000 for 1.1 | 14,656 | 38,171 own, 96,795 in all |
| Standard-cell area | | 2,031.5 um2 | 5,663.5 um2 of the top's own |

The run table is `runs/runs.csv`, and the records in `runs/` give the reports' lines behind each figure.

## Release notes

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
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Layout scripts by stage, their settings by level, make fragments |
| `scripts/` | Cell list, SLVT count, floorplan rules, scan, power-ratio, skew, flat-timing and crosstalk checks |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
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
| `make ci` | The test command that CI runs: lock, design, bench, coverage and mutant checks at both levels, the bench in both simulators and from random start states, the four-state reset check, the slice through placement with the stage checks, the floorplan rules, equivalence of the placed slice, the early sign-off of both levels. It ends with a line `ci: N passed, N failed`. |
| `make sim`, `make sim-four-state` | Every bench run in Verilator or in the four-state simulator |
| `make synth`, `make place` | Synthesis and layout through placement of both levels |
| `make check-xprop`, `make check-scan-placed` | Four-state reset check, scan shift check |
| `make check-skew`, `make check-flat-timing`, `make check-crosstalk` | core_clk skew, timing across the hierarchy, and the same timing at the crosstalk bounds, on the final netlists of both levels |
| `make check-power-ratio` | Idle against full-load standard-cell power on the final netlists with their parasitics |
| `make check-bump-sites`, `make check-bad-inputs` | The top's bump sites against its sign-off configuration, and the project checks on their bad inputs (the bump-site and hand-off checks have theirs in `check-bump-sites-bad` and `check-handoff-cases`) |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the project's checks (`scripts/signoff_steps.sh`) |
| `make handoff`, `make pictures` | The views for chip integration, and pictures of the placed and routed layouts |

`make handoff` builds the views that chip integration takes into `build/handoff`, from the final layouts and what the sign-off runs wrote for them, once `make check-power-ratio` has written its report. *MSA integration notes* (section Hand-off views) lists each view with its target. The hand-off never reruns the layout, and it stops when a layout differs from the one its sign-off run read. In run release-02 it took 296 s in all: each corner of the top's Liberty, with its LEF at SS, 5 to 6 s, each constraint file with its check 5 s for the slice and 15 s for the top, the clock insertion delays 107 s at SS and 115 s at FF, the GDS merge check 7 s, the SLVT count of the four netlists 6 s and the pin list 0.3 s. Each copied database, GDS, netlist and parasitics file took under 0.2 s. The whole `make signoff` took 61 minutes in run release-03 (layout of both levels 2.7 minutes, the slice's sign-off 5.4, the top's 23.0, the power ratio 6.0, skew, flat timing and the crosstalk bound 18.3, the hand-off 4.7).

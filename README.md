# MSA: mirror session and truncation arbiter

The MSA is the egress mirror block of a 25.6 Tb/s switch. It takes mirror requests from the eight lanes of the four packet pipes, samples them 1 in N per session, cuts each copy to the session's snap length, polices each session's mirror bandwidth with a byte-credit bucket, and enqueues passing copies on four mirror-queue ports. A register port on its own 100 MHz clock programs the 1,024 sessions and reads the counters. It is built in ASAP7 on LVT, RVT and SRAM-flavour cells only (no SLVT), at 800 MHz at SS (0.63 V, 100 C).

The pipe slice (`msa_slice`, four 256x64 SRAMs and two 128x64 register files) is hardened once and placed four times. The top (`msa_top`) holds eight budget banks on 128x64 register files, the input and output crossbars and the register port.

![Placed top: four slices 2 x 2, the spine with the eight bank register files](doc/images/msa_top_placed.png)

**The design is not signed off.** Both levels are placed; clock trees, routing and the sign-off runs are in progress, and every open item stands in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, func, 5% OCV, 35 ps uncertainty | >= 0 ps | slice +120.6 ps, top +118.5 ps, placed with ideal clocks | place-slice-3, place-top-6, 0e256cb |
| Hold at SS and FF | >= 0 ps | not yet measured with a clock tree | |
| SLVT instances | 0 | 0 in both synthesized netlists and the placed slice | synth-01, 0e256cb |
| Copies per 1,000 cycles at full load | >= 2,000 | 2,000 | bench test=workload, 803a9f3 |
| Request to enqueue, uncontended | <= 12 cycles | 10 | bench test=latency, 803a9f3 |
| Idle standard-cell power against full load | <= 15% | 9.9%, an estimate on the synthesized netlist without tree or parasitics | check-power-ratio-synth |
| core_clk skew across the hierarchy | <= 100 ps | not yet measured | |
| Static IR drop | 0.6% slice, 1.9% top | not yet measured | |
| Slice utilization at the floorplan | 52% | 52.5% (52.4% placed) | place-slice-3 |
| Cells, slice / whole design | 24,000 / 112,000 planned | 13,918 / 93,503 placed (corrected plan, see `runs/synth-01.rst`) | place-slice-3, place-top-6 |

Figures come from the runs in `runs/runs.csv`, whose records in `runs/` give the reports' lines.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: `common/` (field package, SRAM, clock-gate and synchronizer wrappers), `slice/`, `top/` |
| `tb/` | Reference model, self-checking top-level testbench, macro and clock-gate models, a four-state reset bench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Layout scripts by stage, their settings by level, make fragments |
| `scripts/` | Cell list, SLVT count, floorplan rules, scan, power-ratio, skew and flat-timing checks |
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
| `make sim`, `make sim-poppy` | Every bench run in Verilator or in the four-state simulator |
| `make synth`, `make place` | Synthesis and layout through placement of both levels |
| `make check-xprop`, `make check-scan-placed` | Four-state reset check, scan shift check |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the project's checks |

The sign-off command is run as `signoff run signoff/msa_slice.toml`, then `signoff run signoff/msa_top.toml`. Only SIGNOFF PASS at both levels, with the project's own checks passing, signs the design off.

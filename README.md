# MSA: mirror session and truncation arbiter

The MSA is the egress mirror block of a 25.6 Tb/s switch. It takes mirror requests from the eight lanes of the four packet pipes, samples them 1 in N per session, cuts each copy to the session's snap length, polices each session's mirror bandwidth with a byte-credit bucket, and enqueues passing copies on four mirror-queue ports. A register port on its own 100 MHz clock programs the 1,024 sessions and reads the counters. It is built in ASAP7 on LVT, RVT and SRAM-flavour cells only (no SLVT), at 800 MHz at SS (0.63 V, 100 C).

The pipe slice (`msa_slice`, four 256x64 SRAMs and two 128x64 register files) is hardened once and placed four times. The top (`msa_top`) holds eight budget banks on 128x64 register files, the input and output crossbars and the register port.

![Placed top: four slices 2 x 2, the spine with the eight bank register files](doc/images/msa_top_placed.png)

**The design is not signed off.** The slice passes the sign-off command (SIGNOFF PASS, run signoff-slice-02). The top is routed and passes every timing, layout, deck and equivalence check, but stays open: its mutant score is 83% against 85%, the command's power and IR checks cannot run at the top, and the project's own IR check of the top fails (see `signoff/pending`, where each open item stands with its figure and cause). The RTL is frozen at commit 41a0eaa.

## Targets and results

Figures at SS are from the sign-off command's runs signoff-slice-02 (slice) and signoff-top-03 (top, on the frozen RTL of commit 41a0eaa), unless a project check is named.

| Target | Limit | Slice | Top |
|---|---|---|---|
| Setup at SS, func and shift, 5% OCV, 35 ps uncertainty | >= 0 ps | +108.1 ps | +146.7 ps |
| Hold at SS, TT and FF | >= 0 ps | +11.4 ps (FF) | +3.0 ps |
| Setup and hold flat across the hierarchy, func and shift, SS and FF | >= 0 ps | | setup +135.3 ps, hold +10.7 ps (check-flat-timing) |
| SLVT instances | 0 | 0 | 0 |
| core_clk skew across the hierarchy | <= 100 ps | 18.6 ps within the slice | 67.5 ps at SS, 43.2 ps at FF over all 19,373 flops (check-skew) |
| Static IR drop | 0.6% slice, 1.9% top | 0.50% | missed: the command cannot run at the top (tool fault), and the project check check-ir-top fails; a fixed-current solve of the top grid gives about 4.8% (`runs/ir-top-01.rst`) |
| Idle standard-cell power against full load | <= 15% | | 9.9%, an estimate on the synthesized netlist (check-power-ratio-synth) |
| Copies per 1,000 cycles at full load | >= 2,000 | | 2,000 (bench test=workload) |
| Request to enqueue, uncontended | <= 12 cycles | | 10 (bench test=latency) |
| DRC, LVS, router markers | 0 | 0, pass, 0 | 0, pass, 0 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 99.4%, 98.5% |
| Mutants caught, all and control | >= 85%, 70% | 87%, 100% | 83%, 85% |
| Slice utilization at the floorplan | 52% | 52.5% | |
| Placed cells | 24,000 slice, 112,000 in all, planned | 14,610 | 49,109 own, 107,549 in all with four slices |

The run table is `runs/runs.csv`, and the records in `runs/` give the reports' lines behind each figure.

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
| `make sim`, `make sim-four-state` | Every bench run in Verilator or in the four-state simulator |
| `make synth`, `make place` | Synthesis and layout through placement of both levels |
| `make check-xprop`, `make check-scan-placed` | Four-state reset check, scan shift check |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command and the project's checks |

The sign-off command is run as `signoff run signoff/msa_slice.toml`, then `signoff run signoff/msa_top.toml`. Only SIGNOFF PASS at both levels, with the project's own checks passing, signs the design off.

`make handoff` builds the views that chip integration takes into `build/handoff`, from the final layouts and what the sign-off runs wrote for them, once `make check-power-ratio` has written its report. *MSA integration notes* (section Hand-off views) lists each view with its target. The hand-off never reruns the layout, and it stops when a layout differs from the one its sign-off run read. On the last run each corner of the top's Liberty, with its LEF at SS, took 6 to 7 s, each constraint file with its check 5 to 6 s for the slice and 16 to 19 s for the top, the clock insertion delays 98 s at SS and 101 s at FF, the GDS merge check 6 s, the SLVT count of the four netlists 6 s and the pin list 0.3 s. Each copied database, GDS, netlist and parasitics file took under 0.3 s, and the whole hand-off about 5 minutes on two threads. The slice's Liberty, which the hand-off copies from the slice's views, takes 3 to 4 s a corner to rebuild.

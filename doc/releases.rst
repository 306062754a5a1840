Release notes
=============

Release 1.6: the staging register under reg_rst_n
-------------------------------------------------

Version 1.6 is commit 600d7ad (run release-09, ``runs/release-09.rst``). Release 1.5 is commit 0635b65. In the clean rebuild of 600d7ad one ``make signoff`` built all eight levels in 204 minutes, passed all 64 steps, and gave SIGNOFF PASS with ``--release`` at every level.

* A ``DESC_HI`` write cut off by ``reg_rst_n`` commits either nothing or the 64 bits that the host wrote. The front end keeps the staging register unchanged through the reset until the core has taken or dropped the cut-off request (*MSA plan*, Register port). In 1.5 and earlier, a reset in the core cycle before the core took a ``DESC_HI`` that waited for the end of init committed the written high half with a low half of 0, at every grade.
* The bench case ``desc_hi_reg_reset`` (``eco/desc_hi_reset_tb.patch``) sweeps the reset over the end of init at every ``reg_clk`` phase, 328 points. ``make desc-hi-reset`` runs it at each grade, and it fails at 8 points on the front end of 1.5 (run desc-hi-reset-01).
* Every top is laid out again. The 800 MHz tops keep the outline and every signal pin of the shipped 1.2 top (``flow/pins/msa_top.def``, ``make check-pins``). The 900 MHz top is laid out from the sources with ``DROPS_PAIR`` and the 1.4 spare plan, and is signed off as ``msa_top_900`` and as ``msa_top_900_meco``. The files of the metal-only fix of 1.4 stay in the tree outside the build and CI, and run at commit 0635b65. The compact top keeps its outline and pins. The slices are those of 1.5.
* The register map, ports, clocks, budgets and cycle timing do not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (runs release-07, compact-03)
     - 1.6 (run release-09)
   * - Setup at SS, 800 MHz, 900 MHz and compact top
     - +111.0 ps, +54.1 ps, +143.9 ps
     - +141.5 ps, +31.2 ps, +143.9 ps
   * - Hold at FF, same tops
     - +13.2 ps, +14.0 ps, +14.4 ps
     - +13.5 ps, +14.9 ps, +15.3 ps
   * - Crosstalk bound, setup at SS x2 and hold at FF x0, same tops
     - +17.4 and +3.4 ps, +9.4 and +7.9 ps, +35.3 and +12.5 ps
     - +28.6 and +6.8 ps, +5.2 and +7.9 ps, +80.1 and +10.5 ps
   * - core_clk skew at SS, same tops
     - 66.0 ps, 68.3 ps, 56.5 ps
     - 56.6 ps, 59.0 ps, 55.9 ps
   * - IR drop at the top, worst rail
     - 1.10%, 1.224%, 1.572%
     - 1.093%, 1.223%, 1.571%
   * - Standard-cell area, same tops
     - 5,739.1 um², 5,899.3 um² (base), 5,984.4 um²
     - 5,814.3 um², 5,969.3 um², 6,000.4 um²
   * - Idle against full-load standard-cell power, same tops
     - 8.1%, 8.5%, 9.9%
     - 8.2%, 8.7%, 10.1%

Release 1.5: compact derivative of the 800 MHz grade
----------------------------------------------------

Version 1.5 is commit 0635b65 (run release-08, ``runs/release-08.rst``). Release 1.4 is commit 1abcade. In the clean rebuild of 0635b65 one ``make signoff`` built all eight levels in 200 minutes, passed all 71 steps, and gave SIGNOFF PASS with ``--release`` at ``msa_slice``, ``msa_top``, ``msa_top_eco``, ``msa_slice_900``, ``msa_top_900``, ``msa_top_900_meco``, ``msa_slice_compact`` and ``msa_top_compact``. The layouts equal those of run compact-03 (``runs/compact-03.rst``), whose figures are given below.

* The compact derivative of the 800 MHz grade is the 1.2 design with the lane FIFO depth at 12, the low end of its accepted range (``eco/compact.patch``), laid out afresh in a die of 46,532.8 um², 8.2% less than the 50,706 um² of 1.2, under the 1.2 floorplan rules (*MSA plan*, Release 1.5). Its levels are ``msa_slice_compact`` and ``msa_top_compact``, built by ``make compact-TARGET`` in ``build/compact``, with the limits of ``msa_slice`` and ``msa_top_eco`` and die-area goals of 7,300 and 46,800 um².
* Ports and the edge and order of every pin are those of the routed 1.2 slice and top, which the frozen check of each level confirms. Each pin takes its 1.2 place scaled to the new edge length (``flow/pin_order.tcl``). The register map is that of the 800 MHz grade of 1.2, without ``DROPS_PAIR``.
* A lane's ``ready`` still falls only when its FIFO is full, so 12 entries change no rule of the interface; nine of the twelve bench cases fill a lane FIFO at depth 12 (run lane-fifo-fill-01).
* The derivative carries spare cells by the 1.4 spare plan: 280 in the slice and 1,584 at the top, with their tie cells.
* Flow changes for every level: the clock tree stage steps a macro under the supply straps by at most a site short of its halo (at a full halo the compact top's banks met the rail ends), and a level that keeps an earlier interface takes its pins at the new edge lengths. The 800 and 900 MHz layouts do not change.
* ``make signoff`` builds and signs off all eight levels, each with ``--release``, in three chains side by side with one sign-off run at a time. ``make handoff`` writes the derivative's views to ``build/handoff/compact``.
* The slice of 1.4 has 1,748 fewer own cells than that of 1.3; the 12,979 of the 1.4 tables includes 328 spare and tie cells. The clock tree stage's repair removed most of the ``scan_en`` buffer tree in 1.4 and kept it in 1.3 (run slice-cells-13-14).
* Open: the locked bench passes a lane FIFO whose ``ready`` falls an entry early, which only the fill probe catches; and the open items of 1.4.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, 800 MHz (``msa_slice``, ``msa_top_eco``)
     - 1.5 compact (run compact-03)
   * - Die outline, top
     - 247.104 x 205.200 um, 50,706 um²
     - 236.736 x 196.560 um, 46,532.8 um²
   * - Slice outline
     - 82.944 x 95.040 um, 7,883 um²
     - 77.328 x 90.720 um, 7,015.2 um²
   * - Slice utilization, sized and placed
     - 52.5%, 52.4%
     - 51.6%, 50.0%
   * - Spine row utilization, placed
     - 56.2% (the 1.1 top)
     - 56.4%, 58.3% with spares
   * - Own cells, slice and top
     - 14,656, 38,856
     - 9,550, 39,341
   * - Spare cells, slice and top
     - none
     - 280 and 1,584, with 48 and 246 tie cells
   * - Standard-cell area, slice and top
     - 2,031.5 um², 5,739.1 um²
     - 1,470.4 um², 5,984.4 um² (spares included)
   * - Setup at SS, slice and top
     - +110.2 ps, +111.0 ps
     - +86.6 ps, +143.9 ps
   * - Hold at FF, slice and top
     - +14.8 ps, +13.2 ps
     - +11.8 ps, +14.4 ps
   * - Crosstalk bound, setup at SS x2 and hold at FF x0
     - +17.4 ps, +3.4 ps (release-05)
     - +35.3 ps, +12.5 ps
   * - core_clk skew across the hierarchy, SS and FF
     - 66.0 ps, 41.6 ps (release-05)
     - 56.5 ps, 39.3 ps
   * - IR drop, slice and top, worst rail
     - 0.50%, 1.10%
     - 0.516%, 1.572%
   * - Standard-cell power, full load and idle
     - 29.88 mW, 2.42 mW (8.1%, release-05)
     - 25.57 mW, 2.52 mW (9.9%)
   * - Power at TT with memory allowances, top
     - 214.80 mW
     - 210.54 mW
   * - Latency, uncontended
     - 10 cycles
     - 10 cycles
   * - Copies per 1,000 cycles at full load
     - 2,000
     - 2,000

The 1.2 figures are those of run release-07 unless a cell names release-05, whose 800 MHz layouts release-07 rebuilt unchanged.

Release 1.4: spare cells and a metal-only fix
---------------------------------------------

Version 1.4 is commit 1abcade (run release-07, ``runs/release-07.rst``). Release 1.3 is commit 1a5f60d. Commit 96e1661 (run release-06) held the first fix, which missed the crosstalk bound.

* The 900 MHz grade is rebuilt with islands of spare cells in its base layers: 1,584 spares at the top in bank, register core and coverage islands, and 280 in the slice, LVT only, inputs tied through their island's tie cells, flops on the scan chains and sinks of the clock tree, every spare fixed after the tree (*MSA plan*, Release 1.4). ``make grade900-check-spares`` holds each to its insertion record, and ``make grade900-spare-coverage`` gives its reach (runs spares-01, spares-02).
* ``DROPS_PAIR[s]`` at 0x2400 + s for even s reads and clears the drop counts of sessions s and s + 1 in one access, so 512 accesses sweep all counts in 27,625 cycles, inside the 72,000-cycle interval (*MSA interface*, Register map, and *MSA integration notes*). It is added to the routed base as a metal-only fix, level ``msa_top_900_meco``: the register core takes a pair read as the even session's drop-count read with a flag beside it, on a spare flop, so no new gate stands after the captured address; 207 spares and the flop, no cell added, removed, moved or resized, only the 376 changed nets routed with every other net held, twelve masks (M2 to M7 and V1 to V6) changed (run meco-03).
* The hand-off of the 900 MHz grade ships the fixed top: its database and extraction are read from the fix's spliced DEF (``flow/meco_final.tcl``), and its views, constraints and reports come from the ``msa_top_900_meco`` sign-off run and checks.
* Open: a second placement seed, glitch noise analysis, four top mutants that no bench output shows (run mut-top-02) and one timing view of the memories, as before. The 800 MHz grade does not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3, 900 MHz (1a5f60d, release-05)
     - 1.4, 900 MHz (1abcade, release-07)
   * - Setup at SS, slice, base top, fixed top
     - +46.5 ps, +54.1 ps
     - +42.8 ps, +61.5 ps, +54.1 ps
   * - Hold at FF, slice, base top, fixed top
     - +11.5 ps, +13.2 ps
     - +10.4 ps, +14.9 ps, +14.0 ps
   * - Crosstalk bound, setup, base and fixed top
     - +21.8 ps
     - +9.4 ps, +9.4 ps
   * - core_clk skew, SS and FF, base and fixed top
     - 54.9 ps, 27.1 ps
     - 64.4 ps, 35.6 ps; 68.3 ps, 37.6 ps
   * - Own cells, slice and top
     - 14,399, 38,943
     - 12,979, 40,738 (with the spare and tie cells; the slice has 12,651 without them, run slice-cells-13-14)
   * - Spare cells, slice and top
     - none
     - 280, 1,584 (with 48 and 246 tie cells)
   * - Standard-cell area, slice and top
     - 2,009.5 um2, 5,713.0 um2
     - 1,981.7 um2, 5,899.3 um2
   * - Placed utilization, slice and spine
     - 51.8%, 40.7%
     - 52.7%, 42.1%
   * - Standard-cell power, full load and idle
     - 33.32 mW, 2.76 mW (8.3%)
     - base 33.61 mW, 2.85 mW (8.5%); fixed top 33.70 mW, 2.87 mW (8.5%)
   * - IR drop, slice and top, worst rail
     - 0.565%, 1.22%
     - 0.565%, 1.22%
   * - Latency, uncontended
     - 10 cycles
     - 10 cycles
   * - Sweep of all drop counts
     - 1,024 reads, at most 71.7 us (6 or 7 ``reg_clk`` cycles each)
     - 512 pair reads, 27,625 cycles (30.7 us)
   * - The fix: cells used, layers changed
     -
     - 207 spares and 1 spare flop; M2 to M7 and V1 to V6

Release 1.4 rebuilds the 900 MHz grade with spare cells in its base layers and adds the paired drop-count read ``DROPS_PAIR[s]`` to the routed top as a metal-only fix built from those spares, level ``msa_top_900_meco`` (*MSA plan*, Release 1.4). In the clean rebuild of commit 1abcade (run release-07, ``runs/release-07.rst``) the sign-off command gave SIGNOFF PASS at all six levels, and again with ``--release``: ``msa_slice``, ``msa_top`` and ``msa_top_eco`` (the 800 MHz grade, as in 1.2), ``msa_slice_900``, ``msa_top_900`` (the base with spares) and ``msa_top_900_meco`` (the fixed top), and every project check passed on both grades, the fixed top's crosstalk bound included. ``signoff/pending`` is empty. The first fix of 1.4 (commit 96e1661, run release-06) missed that bound by 142.4 ps; the fix of 1abcade takes the pair flag with the command (run meco-03).

Figures from run release-07, the clean rebuild of commit 1abcade: the sign-off runs of the slice, the base with spares and the fixed top, with the project checks of ``make signoff`` run on each (``runs/release-07.rst``). They equal those of runs spares-02 and meco-03, whose layouts the release rebuilt unchanged.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Slice, 900 MHz
     - Top with spares
     - Fixed top (``msa_top_900_meco``)
   * - Sign-off
     - SIGNOFF PASS
     - PASS
     - PASS
     - PASS
   * - Setup at SS, func and shift
     - >= 0 ps
     - +42.8 ps
     - +61.5 ps
     - +54.1 ps
   * - Hold, every corner
     - >= 0 ps
     - +10.4 ps (FF)
     - +14.9 ps (FF)
     - +14.0 ps (FF)
   * - Flat setup and hold, func and shift, SS and FF
     - >= 0 ps
     -
     - +43.2 ps, +14.1 ps
     - +43.2 ps, +13.3 ps
   * - Crosstalk bound, setup at SS x2, hold at FF x0
     - >= 0 ps
     -
     - +9.4 ps, +7.9 ps
     - +9.4 ps, +7.9 ps
   * - core_clk skew across the hierarchy, SS and FF
     - <= 100 ps
     -
     - 64.4 ps, 35.6 ps
     - 68.3 ps, 37.6 ps
   * - Static IR drop, worst rail
     - 0.6% slice, 1.9% top
     - 0.565%
     - 1.22%
     - 1.22%
   * - Idle standard-cell power against full load
     - <= 15%
     -
     - 8.5%: 2.85 against 33.61 mW
     - 8.5%: 2.87 against 33.70 mW
   * - SLVT instances, scan shift, four-state reset, floorplan and scan rules
     - 0, pass
     - pass
     - pass
     - pass
   * - Copies per 1,000 cycles, latency
     - >= 2,000, <= 12 cycles
     -
     - 2,000, 10
     - 2,000, 10
   * - Sweep of 512 ``DROPS_PAIR`` reads
     - <= 72,000 cycles
     -
     -
     - 27,625 cycles (30.7 us)
   * - Cells added, removed, moved, resized by the fix
     - 0
     -
     -
     - 0, 0, 0, 0
   * - Nets rerouted by the fix
     - <= nets changed (376)
     -
     -
     - 376
   * - Spare cells (and tie cells)
     - about 1,300 to 1,600 at the top, about 2% in the slice
     - 280 (48)
     - 1,584 (246)
     - 207 and 1 flop used
   * - Own cells, standard-cell area
     -
     - 12,979, 1,981.7 um2
     - 40,738, 5,899.3 um2
     - the same

With the fixed top of release 1.4 the whole ``make signoff`` took 205 minutes in run release-06: the 800 MHz chain 122 minutes, the 900 MHz chain 139 minutes besides 56 minutes of waiting for the 1.2 top, and the hand-off 10 minutes, while the ``--release`` runs of the levels shared the lock (``runs/release-06.rst``), and 180 minutes in run release-07 (``runs/release-07.rst``).

.. figure:: images/msa_top_900_meco_routed.png

   Routed 900 MHz top of release 1.4 with the DROPS_PAIR fix: the spare islands in grey, the 207 spares and the spare flop that the metal-only fix took in red

The picture is drawn by ``make grade900-meco-picture`` from the fixed top of run meco-03 (``scripts/meco_picture.py``, copied to ``doc/images``). The routed 1.3 top is ``doc/images/msa_top_900_routed.png`` (run release-05), and the 1.2 top with the cells of its ECO in red is ``doc/images/msa_top_eco_routed.png`` (run release-04).

Release 1.3: a 900 MHz speed grade
----------------------------------

Version 1.3, with figures from commit 1a5f60d (run release-05, ``runs/release-05.rst``). Release 1.2 is commit e734857.

* A 900 MHz grade of the 1.2 design, KEEP included: ``core_clk`` 1.111 ns at SS on the same trimmed cell list without SLVT, with pipe lanes at 555.5 ps and enqueue ports at 444.4 ps. It is a drop-in for 1.2, with the same die, pins, pin order, layers, grid and bump sites, which the frozen check of ``msa_top_900`` confirms against the routed 1.2 top. The 800 MHz grade is unchanged and built beside it.
* The grade is a fresh layout of the 1.2 sources with no RTL change. ``make grade900-TARGET`` builds it in ``build/grade900``, and its levels ``msa_slice_900`` and ``msa_top_900`` run the locked 1.2 bench at 1.111 ns (*MSA plan*, Release 1.3).
* Its repair at the crosstalk bounds times with sign-off's own extraction of the routed layout, and is the last hold repair of both levels. Its slice orders its scan chains down the clock tree and repairs hold only at ends that miss (``runs/grade900-02.rst``).
* *MSA integration notes* give both grades: 112.5 Mb/s per unit of R at 900 MHz with the nearest R for each rate, a drop-count read interval of 72,000 cycles (80 us at 900 MHz), and the lane counters read every 4 x 10^9 cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, 800 MHz (e734857, release-04)
     - 1.3, 900 MHz (1a5f60d, release-05)
   * - core_clk period
     - 1.25 ns
     - 1.111 ns
   * - Setup at SS, slice and top
     - +110.2 ps, +111.0 ps
     - +46.5 ps, +54.1 ps
   * - Hold at FF, slice and top
     - +14.8 ps, +13.2 ps
     - +11.5 ps, +13.2 ps
   * - Debit loop, worst end at the crosstalk bound
     - +17.4 ps
     - +91.4 ps
   * - Slice's worst end at the crosstalk bound
     - +28.6 ps (lookup read data)
     - +21.8 ps (lookup SRAM address)
   * - Crosstalk bound, setup at SS and hold at FF
     - +17.4 ps, +3.4 ps
     - +21.8 ps, +7.0 ps
   * - core_clk skew across the hierarchy, SS and FF
     - 66.0 ps, 41.6 ps
     - 54.9 ps, 27.1 ps
   * - Own cells, slice and top
     - 14,656, 38,856
     - 14,399, 38,943
   * - Standard-cell area, slice and top
     - 2,031.5 um2, 5,739.1 um2
     - 2,009.5 um2, 5,713.0 um2
   * - Standard-cell power, full load and idle
     - 29.88 mW, 2.42 mW (8.1%)
     - 33.32 mW, 2.76 mW (8.3%)
   * - Static IR drop, slice and top (worst rail)
     - 0.50%, 1.10%
     - 0.565%, 1.22%
   * - Latency, uncontended
     - 10 cycles
     - 10 cycles

The plan had put the bound near -122 ps at 1.111 ns by taking 139 ps from each 1.2 path (``runs/bound-paths-04.rst``). The first runs met it at +2.7 ps, because synthesis, placement and repair all aimed at the new period (``runs/grade900-01.rst``), and the repair on sign-off's extraction took it to +21.8 ps. Twice the spacing on the descriptor read nets was tried and dropped. Still open: placement seeds other than 1 are untried, glitch noise and timing windows are not analysed, and the four invisible top mutants and the single timing view of the memories are as in 1.0.

Release 1.3 adds the 900 MHz grade of the 1.2 design and is signed off at five levels. In the clean rebuild of commit 1a5f60d (run release-05, ``runs/release-05.rst``) the sign-off command gave SIGNOFF PASS for ``msa_slice``, ``msa_top`` and ``msa_top_eco`` (the 800 MHz grade, as in 1.2) and for ``msa_slice_900`` and ``msa_top_900`` (the 900 MHz grade), and every project check passed on both grades. ``signoff/pending`` is empty.

Figures are from run release-05, the clean rebuild of commit 1a5f60d: the sign-off command's runs of each level and the project checks that ``make signoff`` runs after them (``runs/release-05.rst``). The 800 MHz columns are the slice and the 1.2 top (``msa_top_eco``), which gave the figures of release-04 again; the rebuilt 1.1 top gave those of release-03. Timing is with 5% OCV and 35 ps of setup uncertainty, at 1.25 ns and at 1.111 ns. In runs release-06 and release-07, the clean rebuilds of release 1.4, the 800 MHz levels and their checks gave these figures again; the 900 MHz columns are release 1.3's, and release 1.4's 900 MHz figures are given under Release 1.4.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Slice, 800 MHz
     - Top 1.2, 800 MHz
     - Slice, 900 MHz
     - Top, 900 MHz
   * - Setup at SS, func and shift
     - >= 0 ps (800 MHz top: +100 ps)
     - +110.2 ps
     - +111.0 ps
     - +46.5 ps
     - +54.1 ps
   * - Hold at SS, TT and FF
     - >= 0 ps
     - +14.8 ps (FF)
     - +13.2 ps (FF)
     - +11.5 ps (FF)
     - +13.2 ps (FF)
   * - Setup and hold flat across the hierarchy, func and shift, SS and FF
     - >= 0 ps
     -
     - +111.0 ps, +13.2 ps
     -
     - +52.7 ps, +11.5 ps (check-flat-timing)
   * - Crosstalk bound: flat setup at SS with coupling doubled, hold at FF with coupling removed
     - >= 0 ps
     -
     - +17.4 ps, +3.4 ps
     -
     - +21.8 ps, +7.0 ps (check-crosstalk)
   * - SLVT instances in the final netlists
     - 0
     - 0
     - 0
     - 0
     - 0
   * - core_clk skew across the hierarchy, SS and FF
     - <= 100 ps
     -
     - 66.0 ps, 41.6 ps
     -
     - 54.9 ps, 27.1 ps over all 19,373 clock pins (check-skew)
   * - Static IR drop at TT, VDD and VSS
     - 0.6% slice, 1.9% top
     - 0.50%
     - 1.10%, 1.02%
     - 0.558%, 0.565%
     - 1.22%, 1.14%
   * - Idle standard-cell power against full load, final netlists
     - <= 15%
     -
     - 8.1%: 2.42 against 29.88 mW
     -
     - 8.3%: 2.76 against 33.32 mW (check-power-ratio)
   * - Total power on the workload, memory allowances included
     -
     - 38.72 mW
     - 214.80 mW
     - 43.43 mW
     - 240.77 mW
   * - Copies per 1,000 cycles at full load
     - >= 2,000
     -
     - 2,000
     -
     - 2,000 (bench test=workload at 1.111 ns)
   * - Request to enqueue, uncontended
     - <= 12 cycles
     -
     - 10
     -
     - 10 (bench test=latency)
   * - DRC, LVS, router markers
     - 0
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
     - 0, pass, 0
   * - Coverage, lines and branches
     - >= 90%
     - 100%, 100%
     - 99.4%, 98.5%
     - 100%, 100%
     - 99.4%, 98.5%
   * - Mutants caught, all and control
     - >= 85%, 70%
     - 96.7%, 100%
     - 86.7%, 85%; KEEP mutants 14 of 14
     - 96.7%, 100%
     - 86.7%, 85%
   * - Scan shift through every chain
     - pass
     - 8 chains
     - 8 chains
     - 8 chains
     - 8 chains of about 2,435 flops (check-scan)
   * - Drop-in: ports, pins, pin order, outline of the 1.2 top
     - kept
     -
     -
     -
     - kept (sign-off frozen check)
   * - ECO size: cells added, moved, removed
     - at most 800, 0, 0
     -
     - 685, 0, 0
     -
     -
   * - Placed cells
     - 24,000 slice, 112,000 in all, estimated
     - 14,656
     - 38,856 own, 97,480 in all
     - 14,399
     - 38,943 own, 96,539 in all
   * - Standard-cell area
     -
     - 2,031.5 um2
     - 5,739.1 um2 own
     - 2,009.5 um2
     - 5,713.0 um2 own

The run table is ``runs/runs.csv``, and the records in ``runs/`` give the reports' lines behind each figure.

The whole ``make signoff`` took 166 minutes in run release-05, with both grades side by side and one sign-off run at a time: the steps of the 800 MHz chain 126 minutes, those of the 900 MHz chain 97 minutes (with the waits for the lock) besides 60 minutes of waiting for the 1.2 top, then the hand-off of both grades 10 minutes (``runs/release-05.rst``).

Release 1.2: the KEEP change as an ECO
--------------------------------------

Version 1.2, with figures from commit e734857 (run release-04, ``runs/release-04.rst``). Release 1.1 is commit 72c5ee0.

* Bit 15 of ``BUDGET[s]`` is KEEP. A budget write with KEEP at 1 sets B and R and keeps the credit, cut to the new 16 x B where it is larger, so software can retune a session that carries traffic without granting a burst (*MSA interface*, Byte budget). Release 1.1 ignores the bit.
* The change is built as an ECO on the routed 1.1 top, which ``make`` still builds and signs off from the frozen sources. The RTL, model and bench changes are patches in ``eco/``. Each bank gains 79 cells of new logic and a buffer for its forward select, wired to the nearest buffered copies of the captured command, and no start cell moves, is resized or is removed (``runs/eco-keep-01.rst``, *MSA plan*, Release 1.2).
* The new level ``msa_top_eco`` signs off the ECO'd top, with a frozen table on the 1.1 top and equivalence to the synthesized patched RTL. The project's checks all run on it.
* The flow's own timing reads hold at the register files up to 23.5 ps better than the flat check, because its extraction keeps more capacitance to ground (``runs/extraction-trace.rst``). The ECO's repair keeps the 15 ps margin, which its own ends need (largest gap 15.1 ps at an end with 74 ps of slack).

.. list-table::
   :header-rows: 1

   * - Figure, top
     - 1.1 (72c5ee0, release-03)
     - 1.2 (e734857, release-04)
   * - Own routed cells
     - 38,171
     - 38,856
   * - Cells added, moved, removed by the ECO
     -
     - 685, 0, 0 (632 logic, 8 forward-select buffers, 45 repair buffers)
   * - Nets rerouted
     -
     - 1,792
   * - Setup at SS
     - +144.5 ps
     - +111.0 ps, on the debit loop of bank 4
   * - Hold (FF)
     - +13.1 ps
     - +13.2 ps
   * - Debit loop, worst bank, flow's timing at SS
     - +144.4 ps
     - +97.9 ps (sign-off: +111.0 ps)
   * - Path from the captured B, worst bank, flow's timing at SS
     - +327.2 ps
     - +153.3 ps
   * - Crosstalk bound, setup at SS and hold at FF
     - +28.6 ps and +3.4 ps
     - +17.4 ps and +3.4 ps
   * - Standard-cell power, idle and full load
     - 2.41 mW and 29.78 mW (8.1%)
     - 2.42 mW and 29.88 mW (8.1%)
   * - Static IR drop, VDD and VSS
     - 1.09% and 1.02%
     - 1.10% and 1.02%

The path from B keeps 153 ps, so no multicycle path is used. Still open in 1.2: the slice's scan chains are stitched by location, placement seeds other than 1 are untried, glitch noise is not analysed, and the four invisible top mutants and the single timing view of the memories are as in 1.0.

Release 1.2 is signed off at three levels. In the clean rebuild of commit e734857 (run release-04, ``runs/release-04.rst``) the sign-off command gave SIGNOFF PASS for ``msa_slice``, for ``msa_top`` (the frozen 1.1 top, rebuilt) and for ``msa_top_eco`` (the 1.2 top, an ECO on the routed 1.1 top), and every project check passed. ``signoff/pending`` is empty. Release 1.1 is commit 72c5ee0 and release 1.0 commit f5113c5. The 1.1 RTL is frozen at commit 41a0eaa, release 1.2 changes it only by the patches in ``eco/``, and the die outline is 247.104 x 205.200 um.

Release 1.1: repair cells out of the top
----------------------------------------

Version 1.1, with figures from commit 72c5ee0 (run release-03, ``runs/release-03.rst``). It keeps the RTL, outline, pins, slice and register file positions and power grid of 1.0 and takes the repair cells out of the top at their causes.

* The top's scan chains are ordered down the clock tree once it stands, so that neighbouring flops share it (``runs/scan-order.rst``).
* Hold repair at the top pads only the ends that miss the 15 ps margin (``runs/hold-repair.rst``).
* The router no longer buffers long nets against crosstalk by their length. ``make check-crosstalk`` bounds crosstalk delay on the final layout instead, and a new layout stage after detailed routing repairs the ends that miss at that bound, at both levels. It mended four lookup ends of the slice that the bound failed by up to 57.9 ps in 1.0 (``runs/crosstalk-01.rst``, ``runs/crosstalk-02.rst``). Glitch noise is not analysed.
* Place regions that keep each bank's logic beside its register file were tried and not adopted (``runs/bank-regions.rst``).

.. list-table::
   :header-rows: 1

   * - Figure, top
     - 1.0 (f5113c5, release-02)
     - 1.1 (72c5ee0, release-03)
   * - Own routed cells
     - 51,017
     - 38,171
   * - Standard-cell area
     - 6,542.8 um2
     - 5,663.5 um2 (-13.4%)
   * - Hold buffers in the final netlist
     - 6,470
     - 587
   * - Repair buffers of global route in the final netlist
     - 6,842
     - 83
   * - Setup at SS
     - +117.5 ps
     - +144.5 ps
   * - Hold (FF)
     - +9.6 ps
     - +13.1 ps
   * - Crosstalk bound, setup at SS and hold at FF
     - -57.9 ps and +7.4 ps (crosstalk-01)
     - +28.6 ps and +3.4 ps
   * - Standard-cell power, idle and full load
     - 2.46 mW and 30.54 mW (8.1%)
     - 2.41 mW and 29.78 mW (8.1%)

The crosstalk bound times the whole design flat, and its failure in 1.0 lay in the slice. The slice has 46 more cells than in 1.0 (14,656), all hold buffers of the new stage.

Release 1.0: slice and top signed off
-------------------------------------

Version 1.0, with figures from commit f5113c5 (run release-02, ``runs/release-02.rst``).

* Both levels pass the sign-off command, with no pending item, and every project check passes.
* The hand-off views are built by ``make handoff`` (*MSA integration notes*, Hand-off views).
* Known limits of the figures, none of them a missed target:

  * Four of the top's 30 mutants survive. No port or register can see them (``runs/mut-top-02.rst``).
  * The register files and SRAMs have one timing view for all corners, so paths through them and their clock pins are estimates.
  * Power and IR drop rest on the SRAM and register file allowances and on modelled bump sites, and glitch power is not counted.
  * Crosstalk is not analysed by the sign-off command. The router's own cures put about 6,000 buffers on long spine nets (``runs/top-repair-buffers.rst``). Release 1.1 removes them and bounds crosstalk delay instead.

In run release-02 ``make handoff`` took 296 s in all: each corner of the top's Liberty, with its LEF at SS, 5 to 6 s, each constraint file with its check 5 s for the slice and 15 s for the top, the clock insertion delays 107 s at SS and 115 s at FF, the GDS merge check 7 s, the SLVT count of the four netlists 6 s and the pin list 0.3 s. Each copied database, GDS, netlist and parasitics file took under 0.2 s.

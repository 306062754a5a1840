MSA design review
=================

The plan was reviewed before any design work by reviewers who had no part in writing it and who were given only the requirements and the plan. They worked concrete cases through it step by step, recomputed its budgets and reported only faults that they could show with a failing case. The plan was then fixed. A second review of the fixed plan found four more cases (rows S1 to S4), and the plan was fixed again.

Each row names the bench case or run that covers it by what it does. The bench cases run in CI, and the runs in ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The bank forward missed the write that lands on a later read's own edge. Copy A of a session with 3,000 bytes of credit passes a 2,000-byte debit and writes at the end of t+3. Copy D wins one cycle late because of a sweep cycle, reads on that same edge and gets the old 3,000 (X in the model). D passes as well, and 4,000 bytes leave on 3,000 of credit. In the same way a drop count clear followed three cycles later by a drop brings the cleared count back, and it is reported twice.
     - serious
     - Each earlier operation whose write lands at or after a later read's edge is forwarded. The entry written on the read's edge is held one more cycle, and it is merged with the write-back stage's entry in the read-data stage.
     - Bench case of back-to-back copies of one session at each spacing from 1 to 5 cycles, with and without a sweep cycle between, checked against the reference model. Assertion that the bank state equals the model after each operation.
   * - 2
     - Uncontended latency was 12 cycles, and 13 when the copy met its bank's sweep cycle, because the latency table left out the bank's read-data register.
     - serious
     - The copy buffer is written straight from the slice's decide stage, and a passing copy goes past an empty output FIFO. The worst case is 11 cycles.
     - ``FIGURE latency_cycles`` from an uncontended run that places the copy on each of the eight sweep phases and reports the maximum.
   * - 3
     - With a flopped ``enq<q>_ready`` a copy was enqueued twice. The queue manager takes X1 at the end of cycle c, but the port acted on the ready of cycle c-1 and still shows X1 in c+1, where it is taken again. A ready of 1 then 0 loses the refused copy.
     - serious
     - The output register advances on ``valid`` and ``ready`` at the pin, which leaves 715 ps after the 500 ps budget and the uncertainty. Only the arbiter uses a flopped ready, and a second skid entry absorbs its lag.
     - Bench enqueue sink with random ready, single-cycle pulses and long stalls included, that checks that each copy is taken once and in order.
   * - 4
     - The slice copy port could not carry one copy every two cycles. With ``copy_ready`` flopped on both sides and one spine register, each bank collision or sweep cycle dropped ready and cost an issue slot that did not return, about 1,570 to 1,700 copies per 1,000 cycles against 2,000.
     - serious
     - ``copy_ready`` became a credit return, ``copy_credit``, with a three-entry spine FIFO for each slice and a four-entry copy buffer in the slice.
     - ``FIGURE copies_per_kcycle`` from the sustained workload run at full rate with sessions spread evenly, held to at least 2,000 by the sign-off goal.
   * - 5
     - The sweep lengthened the one-cycle debit loop. A refill right after a copy of the same word took the forwarded credit through a 20-bit add and a 21-bit compare in series, about twice the depth of the copy's path.
     - serious
     - The headroom burst - rate is formed when the entry is read. The loop compares the forwarded credit with it while the add runs beside the loop.
     - Placed and routed setup at SS with OCV at both levels, with the worst loop path shown in the run record. Bench case of a refill one cycle after a copy of the same word.
   * - 6
     - Coarse clock gates were enabled a cycle ahead from the upstream valid. The first request of a burst was accepted and lost, a lone request was stranded in the pipeline, and flops behind a closed gate did not take their synchronous reset and stayed X.
     - serious
     - The lane FIFO's gate is enabled by the lane's ``valid`` in the same cycle. Each other coarse gate is enabled by its upstream valid, by any valid held behind it, or by reset.
     - Bench cases of a single isolated request and of the first request after a long idle. The four-state reset simulation with no traffic, which shows no unknown control output after reset.
   * - 7
     - ``LANE_FIFO_DEPTH`` cannot bring the slice to 24,000 cells. Counted bottom-up the slice is about 11,000 cells at depth 16 and 12,500 at depth 20. A 100 um slice would then sit near 37% utilization instead of 52%. The top's 16,000 cells left out about 3,200 hold buffers on the register files and 1,152 port buffers.
     - serious
     - Cells are counted at the first synthesis with scan flops, hold buffers and port buffers. The depth is set within 12 to 20 to come nearest the estimate, and the planned size is then corrected to the measured one, with nothing added or removed. The slice and spine outlines follow from that count at 52%.
     - Run record of the first synthesis, with the cell count at each depth tried and the depth chosen. The utilization check in CI.
   * - 8
     - Lane ``ready`` stayed high in the first cycle of slice reset, and a request was taken on the edge at which the FIFO cleared. The top's copy path had the same gap.
     - minor
     - Each ready flop is also forced low by the registered reset at its port.
     - Bench case that offers a request in every cycle around each reset edge and checks that none is accepted while in reset.
   * - 9
     - The refill sum overflowed 20 bits. A burst of 65,535 (1,048,560 bytes) plus a rate of 4,095 (65,520 bytes) wraps to 65,504, and a full bucket loses 94% of its credit.
     - minor
     - The sum is formed in 21 bits before the limit is applied.
     - Bench case with the largest burst and rate, checked against the reference model.
   * - 10
     - An IR split of 1.0% in the slice and 1.5% at the top gave the margin to the wrong level. The drop inside the slice is near 0.2%, while the top carries the whole die's current through M9.
     - minor
     - The budget is shared as 0.6% in the slice and 1.9% at the top. The M9 feed points are at most 50 um apart for each rail, each spread over the strap segments under its bump.
     - The sign-off IR check at each level against its share.
   * - S1
     - The lane FIFO's clock gate was enabled only by the lane's ``valid`` and did not open for reset. A FIFO holding five requests, with ``valid`` low throughout a 16-cycle reset, kept its write pointer at 5 while its read pointer cleared, and replayed the five old requests after init.
     - serious
     - The gate is also enabled by the slice's registered reset.
     - Bench case of a reset with the FIFO holding requests and the lane's ``valid`` low throughout, checking that no request comes out after init.
   * - S2
     - A refill right after a budget write of the same word used the old burst and rate. The entry had burst 60,000 and rate 10 and was written to burst 100 and rate 100, with the credit filled to 1,600. The refill had read the word before the write landed and formed its headroom from the old fields, 16 x (60,000 - 10) = 959,840 bytes. It took the forwarded credit of 1,600 and rate of 100, found the credit below that headroom and doubled the credit to 3,200, twice the new burst.
     - serious
     - The whole entry is forwarded together with its headroom. A budget write carries the headroom of its new burst and rate.
     - Bench case of a budget write placed one cycle before that word's refill visit, checked against the reference model.
   * - S3
     - The plan left the sampling rule open. With the rule counter = N - 1, lowering N from 1,000 to 10 while the counter stands at 500 stops sampling until the 16-bit counter wraps, for about 65,000 requests.
     - minor
     - Settled in the specification: a request is sampled and the counter cleared when counter >= N - 1.
     - Bench case that lowers N from 1,000 to 10 at counter 500 and checks that the next request is sampled.
   * - S4
     - A core reset between the two descriptor halves cleared the staged low half, which was held in the core domain. The high half then committed a zero low half, and the session sent untruncated copies to destination 0.
     - serious
     - The staging register is held in the ``reg_clk`` front end, which a core reset does not clear, and the commit carries all 64 bits across.
     - Bench case of a core reset between the low and the high half, checking the committed descriptor.

The reviewers found these budgets closed, with figures that are the review's estimates: the die ratio, the pin pitch on every edge, the debit loop (about 600 ps at SS), the crossbar paths across the spine (about 550 ps) and idle power (about 10% of full load).

Review of release 1.2
---------------------

The KEEP change of release 1.2 and its ECO plan were reviewed in the same way before the work began. Five cases were found, and the plan was fixed as shown.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 11
     - The reference model could not predict a KEEP write. With B = 100 and R = 10, copies bring the credit to 1,000, a visit raises it to 1,160, and a KEEP write with R = 50 keeps 1,160. A model that sets the credit at the acknowledgement and applies the earlier visit late with the new rate predicts 1,600, so a 1,500-byte copy is predicted to pass and is dropped. A model that trusts a credit with R = 0 predicts a certain drop after a KEEP write that set R = 0, and the copy passes. Release 1.1 was safe only because every write left the credit at 16 x B.
     - serious
     - The model applies every visit up to the write's bank cycle before a KEEP write, leaves an unknown credit unknown, and trusts a credit with R = 0 only since the last plain write. KEEP cases aim between visits or at a known visit.
     - Bench run ``budget`` of the patched bench (its ``keep_credit`` part): KEEP writes with the credit above, equal to and below 16 x B, B of 0 and 65,535, visits 1 to 3 cycles before and after the write's bank cycle, R changed to 0, and the failing case itself, checked against the model. Three wrong models (visit applied late, R = 0 trusted, unknown credit cleared) each fail it.
   * - 12
     - The KEEP rule as first written applied to reads too. A DROPS or BUDGET read carries write data 0, so KEEP reads 0 and the credit would be set to 16 x 0, emptying the bucket on every counter read.
     - serious
     - Only a budget write changes the credit. Every other register operation keeps it.
     - Run ``budget`` (its ``keep_reads`` part): eleven DROPS and BUDGET reads among 600 copies of the session, with bit 15 and B set on the host's data lines, then copies that must pass and an exact credit. Mutant ``keep_on_reads`` of ``make eco-mutants`` is caught.
   * - 13
     - The specification patch covered only the register row. The byte budget rule still said that a write fills the credit, and the outcomes of a KEEP write against copies of the same entry and across a core reset were missing.
     - minor
     - *MSA interface* describes 1.2 in place (register row, Byte budget, outcome table) and notes that 1.1 ignores bit 15.
     - The cases of rows 11 and 12 are written from the interface note, with run ``budget`` (its ``keep_spacing`` part: a copy at every spacing from 5 cycles before to 5 after a KEEP write, at each of seven phases against the visits) and its ``keep_reset`` part (a KEEP write pending across a core reset leaves the credit at 0 until visits raise it).
   * - 14
     - The ECO's repair moved start cells. The crosstalk-bound stage runs repair and then legalization, so a buffer in a full row beside a bank's result registers pushes its neighbours and breaks the frozen placement. Removing fill for new cells can count as removing start cells.
     - minor
     - Every start instance is fixed in place before repair and legalization, and kept from sizing. Fill taken out is listed.
     - The sign-off ``frozen`` check of ``msa_top_eco`` (ports, pins, pin order, outline, clock tree and placement kept), with goals of 0 cells moved and removed. The ECO's stages also stop if a start cell moved.
   * - 15
     - A new single-cycle path from the captured B (``wdata_q[31:16]`` at the north end) across the spine through the compare into the result register, where 1.1 had only a multiplexer, was left out of the timing argument.
     - minor
     - The path from B and the debit loop are timed at SS and reported before and after the ECO. No multicycle path is used.
     - Setup at SS of ``msa_top_eco``, and ``make eco-paths``, whose figures for every bank are in the ECO's run record.

Review of release 1.3
---------------------

The plan of the 900 MHz grade was reviewed in the same way before the work began. Six cases were found. The review recomputed and found closed the nominal loss of 139 ps at each level, the latency of 10 cycles, 2,000 copies per 1,000 cycles, idle power near 8%, IR drop at the top, skew across the hierarchy, the ``enq<q>_ready`` and lane paths, the crossings' maximum delay and the 16-cycle core reset.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 16
     - The plan aimed at nominal sign-off, but the crosstalk bound binds. In release-04 it read +17.4 ps at the top and +28.6 ps at the slice's lookup ends, so with 139 ps less they land near -122 ps and -110 ps. The bank regions gained at most 20.5 ps in 1.1, skew has about 34 ps of room and cannot help a register's own loop, and the KEEP select adds a gate to the debit loop.
     - serious
     - The goal is the bound at 1.111 ns. The ends under 160 ps at the bound in release-04 are listed by class with cell, wire and coupling delay. Coupling on critical nets is cut first, then logic is restructured within its stages where the paths show it.
     - ``make check-crosstalk`` at 0 ps or better on the 900 MHz design with ``msa_slice_900`` in ``make signoff``, and ``make bound-paths``. The lists and each step's figures are in runs bound-paths-04, grade900-01 and grade900-02.
   * - 17
     - A pipeline stage ahead of the bank decision breaks the locked bench. The model fixes the bank cycle at h + 5 and the sweep phase. In the sweep case (burst = rate = 64, credit spent, copies at -2, -1, +1 and +3 cycles from the visit) one more slice stage makes the -1 copy pass and the +1 copy drop.
     - serious
     - No stage ahead of the bank decision. A stage after it only if the locked bench passes and latency stays at most 12 cycles. None was added.
     - The locked 1.2 bench, unchanged, at 1.111 ns, in the sign-off runs of ``msa_slice_900`` and ``msa_top_900`` (its ``sweep`` run among them) and in CI.
   * - 18
     - A drop-count read interval of 90 us is too long at 900 MHz. A count saturates after 74,897 cycles at full drop rate, 83.2 us, and about 5,300 drops per read can be lost.
     - minor
     - The interval is given in cycles, 72,000, which is 90 us at 800 MHz and 80 us at 900 MHz.
     - *MSA integration notes*, Register programming, for both grades.
   * - 19
     - Scaling R by 8/9 cannot keep a rate, since R is an integer. 1 Gb/s needs R = 8.89, and 100 Mb/s can no longer be set.
     - minor
     - The 900 MHz table gives 112.5 Mb/s per unit of R, the nearest R for each rate with its error, and 112.5 Mb/s as the smallest nonzero rate.
     - *MSA integration notes*, Register programming, for both grades.
   * - 20
     - A hold margin does not cover the extraction gap. Top register ends reach a 33.3 ps gap (``u_reg_core.cfg_rdata_q``), above the 23.5 ps quoted, so an end left at a 25 ps margin reads about -8 ps flat at FF.
     - minor
     - The last hold repair of both levels, in the ECO stage at the crosstalk bounds, times with sign-off's extraction of the routed layout, scaled to the bounds.
     - ``make check-flat-timing`` (hold at FF) and ``make check-crosstalk`` (hold at FF with coupling removed) at 0 ps or better on the 900 MHz top in ``make signoff``. Run grade900-02.
   * - 21
     - Moving clock arrival was limited only by the 100 ps skew across the hierarchy. Sign-off also holds the registers of port paths within 5% of the period, about 55 ps, and the slice's worst placed paths are port paths.
     - minor
     - Both limits apply. No clock arrival was moved in the grade.
     - Sign-off ``clocks`` of ``msa_slice_900`` and ``msa_top_900``, and ``make check-skew`` on the 900 MHz design, in ``make signoff``.

Review of release 1.4
---------------------

The spare plan and the metal-only fix of ``DROPS_PAIR`` were reviewed in the same way before the work began. Nine cases were found, and the plan was fixed as shown.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 22
     - A first address map of 0x2400 + k, with the word in k[8:2] and the banks {k[1:0], x}, needed a 2:1 multiplexer of spares on all seven ``op_word`` bits and an override on every bank's valid. ``addr_q[6]`` to ``g_bank[3].rd_word[3]`` had +50.6 ps at the crosstalk bound, and a spare multiplexer with its detour costs 40 to 60 ps that the fix may not buffer or size away.
     - serious
     - ``DROPS_PAIR[s]`` sits at 0x2400 + s for even s, and odd addresses read 0, so the captured address gives the word and the even bank as for ``DROPS[s]``. A pair read is taken as the even session's drop-count read, bit 10 cleared on the command's side of the take, with a flag taken beside it on a spare flop, so that no new gate stands after the captured address. The new logic is that decode, the odd bank's valid (through the set term of its D) and the upper half's odd count (one OA21 on the old input).
     - Sign-off slack of ``msa_top_900_meco`` and ``make grade900-meco-check-crosstalk``, with the paths through the new logic (``make grade900-meco-paths``). The first fix forced ``addr_q[10]`` after the flop and missed the crosstalk bound by 142.4 ps (runs meco-01 and meco-02); the flag taken with the command passes it at +9.4 ps, +23.7 ps at the register core's worst end (run meco-03).
   * - 23
     - Mapping the fan-in cones of the changed registers takes the read multiplexer of ``rdata`` again, about 500 cells, and the old cones cannot be removed in a metal-only change.
     - serious
     - The fix is a delta on named nets of the base netlist, and only the delta is mapped (207 spare cells and one spare flop).
     - The mapping script's record of cells used by type against the free spares, and the frozen check of ``msa_top_900_meco`` with 0 cells added and removed. Runs meco-01 and meco-03.
   * - 24
     - 2% of the top's own cells, about 780 spares, is too few. One bank's KEEP logic takes about 125 cells on simple types, so the bank islands alone need about 1,000.
     - serious
     - The count is derived bottom-up (*MSA plan*, Spare plan): 1,584 spares at the top, about 4%, with AO, OA and three-input AOI and OAI cells in the mix.
     - ``make grade900-spare-coverage`` (distance from each register to the nearest island, free spares of each type near each bank and the register core), runs spares-01 and spares-02.
   * - 25
     - An incremental reroute moves neighbours and clock trunks. In 1.2 the frozen check counted 1,792 nets rerouted where at most 1,237 wirings were destroyed, and an untouched end beside the fix can then fail where choosing another spare cannot mend it.
     - serious
     - Only the changed nets are routed, in a session that holds every other net as special wires, and the splice refuses any other difference. The goal is at most as many nets rerouted as the fix changes, and the changed layers are listed.
     - The frozen check's ``nets_rerouted`` goal of ``msa_top_900_meco``, skew and timing of the fixed top, and ``make check-meco-cases``. Run meco-01.
   * - 26
     - Both banks of a pair always take and complete in the same cycle, so completion flags for each bank would be unreachable, with uncovered branches and mutants that cannot be killed.
     - minor
     - Both halves are captured on the even bank's completion, and an assertion checks that the two completions coincide.
     - Bench case of pair reads at every offset from a sweep slot, with the assertions in, in the ``sweep`` run.
   * - 27
     - The register core's assertion that the operation valids are one-hot fires on the first pair read.
     - minor
     - The patch allows a pair in the assertion.
     - The patched bench with its assertions in the sign-off runs of ``msa_top_900_meco`` and in CI.
   * - 28
     - Exact checks against the model are not possible under traffic, because ``reg_clk`` drifts against ``core_clk`` and the model cannot know a register operation's bank cycle.
     - minor
     - Each half is checked against its bounds on every read, and the totals exactly after the traffic drains.
     - Bench cases of pair reads with both sessions dropping, in the ``registers`` and ``sweep`` runs.
   * - 29
     - A held spare flop stops the tree builder, a free one can be resized or moved by later repair, and tying every input contradicts spare flops on scan chains.
     - minor
     - Spare flops are let go for the tree alone, and every spare is held from then on. Inputs that carry no scan or clock signal are tied. A script compares each spare's cell and place at the end with those at insertion.
     - ``make grade900-check-spares``, with ``grade900-check-spares-bad``, which moves one spare by a site and must fail.
   * - 30
     - 1.3 and the 800 MHz grade read 0 at the pair addresses and clear nothing, so a host that uses them there lets counts saturate unseen.
     - minor
     - The integration notes name the releases and grades that have the register.
     - *MSA integration notes*, Register programming.

Review of release 1.5
---------------------

The plan of the compact derivative was reviewed before the work began, against the requirements, the floorplan scripts and settings, the 1.2 and 1.4 run records and the locked limits. Six cases were found, and the plan was fixed as shown.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - 31
     - The first plan reached its 45,600 um² by a 1.08:1 outline with slices starting at 65%, which breaks two floorplan rules (about 1.2:1, slices starting at 52%). At 52% and depth 20 the slice stays near 7,900 um² and the top near 48,800 um².
     - serious
     - Both rules stay. The area comes from the lane FIFO depth at 12 and the slices at their least height: a slice of about 7,100 um² and a top of 46,400 to 46,800 um², with goals of 7,300 and 46,800 um².
     - The floorplan check with the 1.2 rules on the placed and routed layouts of both compact levels (``make compact-check-floorplan compact-check-floorplan-slice-routed compact-check-floorplan-top``), and the die-area goals of their sign-off: 7,015.2 and 46,532.8 um² (runs compact-01 to compact-03).
   * - 32
     - Counting the port strips and the slice channels, which hold no logic, a 222 um die would put the top's unchanged cells in the spine's rows at about 75%, above the top's placement density of 0.70, where the crosstalk bound (+17.4 ps in 1.2) would not hold.
     - serious
     - The top's width follows from 1.2:1 and from the spine, whose rows stay near the 57% of 1.2. Spine row utilization is judged at the first placed run.
     - ``make compact-spine-utilization``: 56.4%, 58.3% with spares, against 56.2% in 1.2 (run compact-01). The crosstalk bound of ``msa_top_compact`` (``make compact-check-crosstalk``): +35.3 ps of setup and +12.5 ps of hold (run compact-03).
   * - 33
     - The slice's IR drop was scaled by die area, but it is local to the slice grid and follows cell density. At 65% the 0.50% of 1.2 becomes about 0.62% against 0.6%.
     - serious
     - The slice stays at 52%. Its grid has fewer M6 straps over its 90.7 um height, so it is checked at the first routed run.
     - The IR drop of ``msa_slice_compact`` at sign-off: 0.516% with 17 M6 straps of each rail (runs compact-02 and compact-03), after a first 0.668% with a regfile under one VDD strap pair.
   * - 34
     - The H arms to the slice clock pins were said to shrink by about 25 um. They shrink by a few um.
     - minor
     - Corrected. The top's leaves are balanced against the slices' new insertion delay.
     - ``make compact-check-skew``: 56.5 ps at SS and 39.3 ps at FF across the hierarchy (run compact-03).
   * - 35
     - The 1.3 pin copy takes absolute positions, so east pins at x = 247.104 um fall outside the new die.
     - minor
     - Pin order is kept, and the pins are placed by the 1.2 pin placement at the new edge lengths (``flow/pin_order.tcl``).
     - The frozen check of ports and pin order of ``msa_slice_compact`` and ``msa_top_compact`` against the routed ``msa_slice`` and ``msa_top_eco``, with each pin at its 1.2 place scaled to the new edge (runs compact-01 and compact-03).
   * - 36
     - Eight levels make ``make signoff`` about 225 minutes, and separate ``--release`` runs about 4.5 hours more, which leaves little room for a rerun in a session.
     - minor
     - The release passes ``--release`` to the sign-off runs of ``make signoff``, and the chains of the two grades and the derivative run side by side, with one sign-off run at a time.
     - The release run's record with its start and end times (run release-08): 23:40 to 03:00 UTC, 200 minutes for all eight levels, each signed once with ``--release``.

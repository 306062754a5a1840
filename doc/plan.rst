MSA plan
========

The MSA (mirror session and truncation arbiter) sits in the egress of the switch, between the four packet pipes and the queue manager. Each pipe offers mirror requests on two lanes. The MSA looks up each request's session, decides whether the request is sampled, cuts the copy to the session's snap length, charges the copy against the session's byte budget and enqueues the copies that pass on four mirror-queue ports. A register port on its own clock programs sessions and budgets and reads the counters. What is seen at the ports and registers is given in *MSA interface*. This note gives the implementation, its floorplan and clocking, and the derivation of its sizes and margins.

The block is built in ASAP7 from LVT and RVT cells and the kit's SRAM macros, with no SLVT cell, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

Block and data flow
-------------------

We harden the pipe slice once and place it four times, one for each pipe. The top holds the budget banks, both crossbars, the enqueue ports and the register port.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Placed
     - Cells
     - Macros
   * - slice
     - ``msa_slice``
     - 4
     - 24,000 estimated, 14,656 routed (run signoff-slice-04)
     - 4 x ``fakeram_256x64`` (descriptor replica), 2 x ``fakeregfile_128x64`` (sampling counters)
   * - top
     - ``msa_top``
     - 1
     - 16,000 of its own estimated, 38,171 routed (run signoff-top-07)
     - 8 x ``fakeregfile_128x64`` (budget banks)

A request takes this path:

* Slice p takes pipe p's two lanes into two skid FIFOs and merges them round-robin into one lookup pipeline.
* The lookup reads the session descriptor from the slice's replica and the session's sampling counter, and turns a sampled request of an enabled session into a 62-bit copy.
* The copy crosses to the top on a credit-based copy port and waits in a three-entry spine FIFO for its slice.
* The input crossbar sends each copy to the bank of its session (session[2:0]). Each of the eight banks holds the entries of 128 sessions and has a debit engine, which passes or drops the copy.
* A passing copy goes through the bank's output FIFO and the output crossbar to the enqueue port that its destination selects, with the source pipe added in bits [63:62].
* The register port crosses from ``reg_clk`` to ``core_clk`` and reaches the slices through their configuration ports and the banks through their engines.

Slice pipeline
--------------

Each lane writes into a skid FIFO of ``LANE_FIFO_DEPTH`` entries held in flops. An entry keeps the 48 bits of the request that the MSA uses (session, length and buffer handle). The source port, class and timestamp are not stored. Lane ``ready`` comes from a flop. It is low when the FIFO, counting the write of the current cycle, could not take one more request. It is also low until init is done, and the slice's registered reset forces it low to avoid taking a request on the edge at which the FIFO clears.

A round-robin merge issues at most one request every two cycles. The cycle between two issue slots belongs to the configuration port, which reads or writes one word of the descriptor replica in it. A configuration access therefore waits at most two cycles and takes no issue slot. With edge e as the issue edge, the stages are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - e
     - issue
     - Descriptor address sampled (session[9:8] selects one of the four SRAMs, session[7:0] the word). Counter address sampled (session[9:2] selects one of 256 words over the two register files, session[1:0] one of the four 16-bit counters in it).
   * - e+1
     - read
     - Descriptor and counter word registered.
   * - e+2
     - decide and send
     - Sampling decision, new counter word written back, copy length set to the snap length where it is shorter, copy written into the copy buffer.

The counter write of one request lands on edge e+2, which is the read edge of the next issued request. The decide stage therefore forwards its counter word to the next request when both address the same word (session[9:2]). No other request can be caught, because issues are two cycles apart. Because the register file model returns X for a word read on the edge that writes it, a missing forward fails the testbench.

The copy buffer has four entries and drives ``copy_valid`` and ``copy_data`` from flops. The slice sends a copy in any cycle in which it holds a credit. It leaves reset with three credits, spends one for each copy and gets one back for each ``copy_credit`` pulse. The merge issues only while the copy buffer has a free entry for each request in flight plus the new one. The lookup pipeline then cannot stall with SRAM data in it.

Each lane has three 32-bit wrapping counters in flops, read through the configuration port. After the slice leaves reset, an init sequencer writes zero to all 256 words of the four descriptor SRAMs and all 128 words of both counter files in parallel, which takes 256 cycles. Then ``init_done`` rises and the lanes may raise ``ready``.

Top pipeline
------------

Each slice's copy port enters a three-entry spine FIFO, written straight from the slice pin. Each bank has a round-robin arbiter over the four spine FIFO heads whose copy has session[2:0] equal to the bank number. A copy that leaves its spine FIFO returns a ``copy_credit`` pulse to its slice. With edge A as the edge on which a bank's read address is sampled, the bank pipeline is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - A
     - bank read
     - Arbiter grant, word session[9:3] sampled by the register file, credit pulse registered for the slice.
   * - A+1
     - read data
     - Entry registered, merged with the forwards from the write-back and held registers, headroom 16 x (burst - rate) formed.
   * - A+2
     - decide
     - Pass or drop, refill, register operation. The result register closes the one-cycle loop.
   * - A+3
     - write back and queue
     - Result written to the register file. A passing copy is loaded into the enqueue port's output register, past the bank's output FIFO when that is empty, or else into the FIFO.

Every eighth cycle belongs to the refill sweep. All eight banks share one sweep slot and word. Init ends when the banks and all four slices have cleared their memories, about 260 cycles after the reset, and the first cycle after that is the sweep slot for word 0, and each eighth cycle after it visits the next word. Each entry is thus refilled once in 1,024 cycles. In the other cycles a register operation goes ahead of a waiting copy. The top's init sequencer clears the 128 words of all banks in parallel in 128 cycles, well inside the slices' 256.

A bank grants a copy only while its output FIFO has a free entry for each copy in flight plus the new one. Sweep and register operations need no entry and do not wait for one.

Each enqueue port has an output crossbar arbiter, round-robin over the banks whose head copy has that port in destination [11:10], and a two-entry skid buffer. The output register drives ``enq<q>_valid`` and ``enq<q>_data`` from flops and advances on ``valid`` and ``ready`` at the pin. The arbiter takes a copy only while the skid entry is free, which it knows from a flop, and does not need the ready of the current cycle. The skid entry holds a copy that the output register could not pass on because ``ready`` was low.

All copies of a session meet in one bank and leave through one enqueue port. They leave in the order in which the bank decided them.

Debit engine
------------

The one-cycle loop is the critical path of the design. The result register of one operation feeds the forward multiplexer, the 20-bit compare and subtract and the result select, and returns to the same register. The design review estimated it at about 600 ps at SS without SLVT, against 1,215 ps available.

An operation reads at the end of cycle a, decides in cycle a+2 and writes at the end of cycle a+3. A later operation that reads at the end of cycle b sees the register file's data only for operations whose write landed before that edge. Every earlier operation whose write lands at or after the edge must be forwarded:

.. list-table::
   :header-rows: 1

   * - Earlier operation read at the end of
     - Its write lands
     - Where the later operation takes it
   * - b-1
     - end of b+2
     - The result register, through the loop multiplexer in the decide stage.
   * - b-2
     - end of b+1
     - The result register as it stands in the write-back stage, merged in the read-data stage.
   * - b-3
     - end of b, the later read's own edge
     - A held register that keeps the written entry one cycle more, merged in the read-data stage.
   * - b-4 or earlier
     - before the read
     - The register file.

In the read-data stage the newer of the two matches wins over the read data. The decide stage then chooses only between its result register and one merged entry, which keeps the loop to a two-way multiplexer.

Every operation takes part in the forward window, because every operation writes the whole entry back:

* a copy, which lowers the credit or raises the drop count,
* a refill, which raises the credit,
* a budget write, which sets burst and rate and fills the credit,
* a budget read, which writes the entry back unchanged,
* a drop count read, which clears the drop count.

The whole 64-bit entry is forwarded, with the headroom 16 x (burst - rate) that belongs to it. A budget write carries the headroom of its new burst and rate, formed from the command before it enters the bank. A refill one to three operations later then compares against the new burst and rate, not against the headroom that its read formed from the old entry. A forward of the credit alone would let a drop count clear be undone by a drop three cycles later, and a forward without the headroom would let a refill right after a budget write ignore the new burst (*MSA design review*, findings 1 and 12).

The refill keeps its add out of the loop. The headroom is kept in 16-byte units as burst - rate, a signed 17-bit value, which is negative when the rate exceeds the burst. The loop compares the upper 16 bits of the forwarded credit with it while the 21-bit sum credit + 16 x rate is formed beside it. When the credit is below 16 x (burst - rate), the sum fits in 20 bits and is taken. Otherwise, and always when the headroom is negative, 16 x burst is taken. The compare on the upper bits is exact, because 16 x (burst - rate) is a multiple of 16, and the result equals min(credit + 16 x rate, 16 x burst).

Register port
-------------

The front end runs on ``reg_clk``. It holds the host's command in registers, together with the descriptor staging register, and passes each request to ``core_clk`` by a four-phase level handshake. All requests cross, the low descriptor half included, so that all requests wait alike through a core reset and init and are acknowledged in order. The staging register takes the low half when that write is acknowledged. Three levels cross through two-flop synchronizers: the request toward the core, and the acknowledge and the core's idle level back. These rules make the crossing safe:

* The front end launches a request only while its copy of the core's idle level is high and its copy of the acknowledge is low. The idle level is low, and the handshake busy, from the moment the core takes a request until that request has fallen and its operation is over. The idle synchronizer reads busy out of reset. After a ``reg_rst_n`` a new request therefore waits until the core has finished or dropped the one that was cut off.
* The core captures the command once, when it leaves its idle state on the synchronized request. Outside init that is at most about four ``core_clk`` cycles (5 ns) after the front end raised the request. After a core reset the capture waits for the end of init, about 260 cycles. The command registers have no reset, and they stay unchanged until the next launch, which waits for the core to be idle.
* The staging register is loaded only when a ``DESC_LO`` write is acknowledged, so it holds from the launch of a ``DESC_HI`` write until that request ends. ``reg_rst_n`` does not clear it at once. The clear waits until the idle synchronizer, which the reset holds at busy, reads idle again. The request level has then been low for at least a ``reg_clk`` period, so the core has taken the cut-off request with the low half it was launched with, or dropped it, and no new request has been launched.
* The command and read-data buses are held stable while a level crosses. Every path between the two clocks, levels and words alike, is held to a maximum delay of one ``core_clk`` period without clock latency. A word has then settled at its capture flops before the synchronized level that enables them, which comes at least two ``core_clk`` edges after the level is launched. Hold is not checked across the crossing.
* The core's read-data register has no reset. It is cleared only when the core starts its next request, to avoid a core reset changing the word while the front end samples it.
* A core operation takes at most 16 ``core_clk`` cycles from the synchronized request to the acknowledge level. The longest is a descriptor read from replica 0, at about 11 cycles (estimate).
* If the request falls before the operation completes, the core completes the operation, raises no acknowledge and returns to idle.
* The core waits with a request until init is done.

Sizes and margins
-----------------

Lane FIFO depth
~~~~~~~~~~~~~~~

Two entries would be enough for a registered ``ready``. The depth is the main size parameter of the slice. An entry holds 48 scan flops with their load and read multiplexers, about 100 to 150 cells. Four entries on both lanes move the slice by about 800 to 1,200 cells (estimate). Entries of all 96 bits would cost 1,300 to 1,500 cells for the same step. We plan 16 entries, and the specification allows 12 to 20. At the merge's rate of one request every two cycles, 16 entries absorb a burst of 32 back-to-back requests on one lane while the other lane is idle, and 20 entries a burst of 40.

The depth is chosen within 12 to 20 to bring the slice nearest the specification's estimate of 24,000 cells. The first synthesis (run synth-01) gave 8,194 cells at depth 12, 9,740 at 16 and 11,119 at 20, about 365 cells per entry pair. The slice lies well below the estimate at any allowed depth, so the depth is 20.

Copy credit loop and spine FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy loaded into the slice's output flops on edge S is written into the spine FIFO on S+1 and can leave it on S+2, when the top registers its credit pulse. The slice registers the pulse on S+3 and can use the credit for a new copy on S+4. The loop is four cycles.

At one copy every two cycles, a credit is out for 4 + d cycles, where d is the number of cycles the copy waits at the spine FIFO head beyond the first. That needs (4 + d) / 2 credits. Three credits, and so three entries, carry the full rate with d up to 2, which covers a collision with another slice at the same bank together with a sweep cycle. Longer waits are taken up by the copy buffer.

Copy buffer
~~~~~~~~~~~

When the merge decides to issue, the request issued two cycles earlier is still being written into the copy buffer. Two entries therefore keep the full rate while credits are at hand. The other two entries ride out a credit gap of up to four cycles, two issue slots, without closing the merge. A lost issue slot cannot be made up, because the slice issues no faster than the sustained workload offers requests.

Bank output FIFO
~~~~~~~~~~~~~~~~

When a bank grants a copy, up to three earlier copies can be in its read-data, decide and write-back stages, and each may pass. Four entries hold those three and the new one. A bank can then take back-to-back copies as long as its passing copies go straight to the output register. At 0.25 copies a cycle per bank the rule rarely holds a copy back.

Latency
~~~~~~~

Latency is counted from the cycle in which a request is on its lane with ``valid`` and ``ready`` high (cycle 0) to the first cycle in which its copy is on the enqueue port with ``enq<q>_valid`` high. Edge n ends cycle n-1. The worst uncontended case is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - lane FIFO written
   * - 2
     - wait for the issue slot (worst case)
   * - 3
     - descriptor and counter addresses sampled
   * - 4
     - read data registered
   * - 5
     - decided and written into the copy buffer
   * - 6
     - spine FIFO written
   * - 7
     - the bank's sweep cycle, the copy waits (worst case)
   * - 8
     - bank address sampled
   * - 9
     - bank read data registered
   * - 10
     - decided
   * - 11
     - enqueue output register loaded, past the empty output FIFO

The copy is on the port in cycle 11, against the specification's 12. A register operation on the same bank can add one more cycle, and we count it as contention. The testbench prints ``FIGURE latency_cycles N`` from an uncontended run that places the copy on each of the eight sweep phases and reports the maximum.

Throughput
~~~~~~~~~~

With each slice issuing one request in two cycles, the four slices make 2 copies a cycle, 1.6 G copies/s, when every session is enabled with interval 1 and enough credit. With sessions spread evenly, each bank sees 2 / 8 = 0.25 copies a cycle against a capacity of 7/8 = 0.875 (one cycle in eight is the sweep's), and each enqueue port 2 / 4 = 0.5 against 1. The testbench prints ``FIGURE copies_per_kcycle N``, the copies delivered at the enqueue ports per 1,000 cycles in the steady part of the sustained workload run, against a target of 2,000.

Refill
~~~~~~

The sweep visits each of a bank's 128 entries once every 8 x 128 = 1,024 cycles, 1.28 us at 800 MHz. A rate of R adds 16 x R bytes per visit, which is R x 12.5 MB/s (R x 100 Mb/s). The largest rate, 4,095, gives about 410 Gb/s for one session. The largest burst of 65,535 units is 1,048,560 bytes. A full bucket plus the largest refill reaches 1,048,560 + 65,520 = 1,114,080 bytes. That does not fit the 20-bit credit, and the sum is formed in 21 bits before the limit is applied (the largest possible sum is 1,048,575 + 65,520 = 1,114,095).

Reset lengths
~~~~~~~~~~~~~

Both resets pass through a two-flop synchronizer, and the chip may drive them without regard to the clock edge. The synchronizer and the reset register stages delay the start and the end of a reset by the same number of edges and do not shorten it. Counting from the first edge that samples ``core_rst_n`` low (edge 1), a reset L cycles long reaches the flops as follows:

.. list-table::
   :header-rows: 1

   * - Flops
     - Path from the pin
     - Reset on edges
   * - top
     - two synchronizer stages
     - 3 to L+2
   * - slices
     - synchronizer, top reset register, slice reset register
     - 5 to L+4
   * - behind a coarse clock gate
     - as their level, because the gate is enabled by the registered reset and latches the enable while the clock is low
     - as their level

The core minimum of 16 ``core_clk`` cycles comes from these needs. Each need below includes one edge that an asynchronous assertion can lose at the synchronizer.

* Each flop must take at least one reset edge, which gives L >= 2. The lane FIFO's write pointer meets this only because its gate is also enabled by the reset (*MSA design review*, finding 11).
* The slice's ``init_done`` must be low before the top samples it again after reset. The slice clears it on edge 5 and the top samples it from edge L+3, which gives L >= 4.
* The top and the slices must be in reset together while the copy credit loop empties. They overlap on edges 5 to L+2, which is L - 2 edges. We ask for a whole loop of four cycles in that overlap, although the registered ports strictly need one. That gives L >= 7.
* The core side of the register handshake (request synchronizer, state, acknowledge and idle levels) clears on one edge. A front end still waiting keeps its request high, and the request is performed after init. A front end that waits for the acknowledge to fall is released, because it stays low for at least 16 + 256 cycles.

Counted stage by stage as in *MSA interface*, Resets, the two synchronizer stages, the two register stages to the slices, one reset edge in every flop and the four cycles of the copy-credit loop come to 9 cycles, and the minimum of 16 leaves 7 to spare.

The register minimum of 4 ``reg_clk`` cycles covers the front end's own flops:

* The reset reaches them through the two-flop synchronizer, and each must take at least one reset edge. With the lost edge this gives L >= 2.
* The request level must stay low long enough for the core to see it fall. One ``reg_clk`` cycle is four times the two ``core_clk`` edges that the core's synchronizer needs.
* The handshake and its busy level add nothing more. Because the idle synchronizer reads busy out of reset, no new request is launched until the core has finished or dropped the one that was cut off, whatever the length of the reset.

4 cycles leave a margin of 2.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``core_clk``
     - 1.25 ns
     - 10 ns
     - everything but the register front end
   * - ``reg_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns, from the same tester clock as ``core_clk``
     - register front end

Setup uncertainty is 35 ps and hold uncertainty 10 ps in both modes. In ``func`` the scan enable is 0, and in ``shift`` it is 1 with both clocks at 100 MHz from the tester. In ``shift`` both clocks come from the same tester clock, and the lockup latch at the end of chain 7 takes the chain from ``core_clk`` to ``reg_clk``. In ``func`` the two domains meet only at these crossings:

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - ``core_rst_n``
     - pin, ``core_clk``
     - two-flop synchronizer
   * - ``reg_rst_n``
     - pin, ``reg_clk``
     - two-flop synchronizer
   * - request level
     - ``reg_clk``, ``core_clk``
     - two-flop synchronizer
   * - acknowledge level
     - ``core_clk``, ``reg_clk``
     - two-flop synchronizer
   * - core idle level
     - ``core_clk``, ``reg_clk``
     - two-flop synchronizer, reads busy out of reset
   * - command (write, address, write data)
     - ``reg_clk``, ``core_clk``
     - held while the request level crosses, no reset
   * - staging register
     - ``reg_clk``, ``core_clk``
     - held while the request level crosses, and the clear of ``reg_rst_n`` waits for the synchronized idle level
   * - read data (32 bits)
     - ``core_clk``, ``reg_clk``
     - held while the acknowledge level crosses

Port budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's budgets are those of the specification (see *MSA integration notes*). The slice's budgets follow from the top floorplan. All slice ports but the lanes are registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Budget at the slice pin (``func``)
     - Left inside the slice
     - Left to the top
   * - ``lane<l>_valid``, ``lane<l>_data``
     - 700 ps input delay
     - 515 ps from pin to FIFO flop or clock gate
     - 75 ps for its port buffer and wire after the 625 ps budget at the top pin
   * - ``lane<l>_ready``
     - 700 ps output delay
     - 515 ps from flop to pin
     - 75 ps for its buffer and wire to the 625 ps budget at the top pin
   * - ``copy_*``, ``cfg_*``, ``init_done``, ``core_rst_n``
     - 750 ps input and output delay
     - 465 ps between pin and flop
     - about 715 ps across the channel
   * - ``scan_in``, ``scan_out`` (``shift``)
     - 2 ns input and output delay (20% of 10 ns)
     -
     -
   * - ``scan_in``, ``scan_out`` (``func``)
     - 700 ps input and output delay, the lane budget
     -
     -

Each level charges 35 ps of uncertainty, and 465 + 715 + 2 x 35 = 1,250 ps on the registered paths. The flat timing check across the hierarchy confirms these paths with the real clock skew. In ``shift`` the other ports keep their ``func`` budgets. ``scan_en`` is held constant in each mode, at 1 in ``shift`` and at 0 in ``func``, and is not timed. Nothing samples ``scan_in`` and ``scan_out`` in ``func``, and the lane budget only keeps the chain ends timed. At the top they get the lane budget of the grade, 625 ps or 555.5 ps (see *MSA integration notes*, Port timing).

The lane FIFO's clock gate takes its enable from the lane's ``valid`` in the same cycle. That path has the 515 ps less the gate's setup and less the gate's earlier clock, since the gate sits above the FIFO's branch of the tree. The gate is therefore placed beside the lane pins.

Floorplan
---------

The die is a wide rectangle of about 1.2:1. The first estimate was 265 x 220 um. The layout of the frozen RTL gives 247.104 x 205.200 um (1.20:1) with slices of 82.944 x 95.040 um, and this outline is fixed at RTL freeze. Slices sit 2 x 2, slices 0 (north) and 1 in the west column and slices 2 (north) and 3 in the east column, each slice next to its pipe's pins. Slices 2 and 3 are mirrored about the y axis, so that their lane pins face the east die edge and their copy and configuration pins face the spine, as those of slices 0 and 1 do. The channel between the north and south slice of a column is at most 12 um, and the first floorplan sets it to 10.8 um to keep the slices on the row grid. A strip 6 um wide along the west and east die edges holds the top's port buffers for the lanes.

.. list-table::
   :header-rows: 1

   * - Direction
     - Sum (estimate, 100 um slices)
   * - width
     - 6 (strip) + 100 (slice) + 53 (spine) + 100 (slice) + 6 (strip) = 265 um
   * - height
     - 4 (margin) + 100 (slice) + 12 (channel at most) + 100 (slice) + 4 (margin) = 220 um

Utilization is the standard-cell area over the core area less the macros and their halos. We start each slice at 52% and size the spine for the same figure. The outlines below take 0.3645 um² for the scan flop ``SDFHx1``, about 0.08 um² for other cells, and the macro footprints of the kit's abstracts (16.72 x 42 um for the SRAM, 8.36 x 33.6 um for the register file) with their 1.08 um halos. They are estimates until the first synthesis.

.. list-table::
   :header-rows: 1

   * - Outline
     - Standard cells (estimate)
     - Macros with halos
     - Area at 52%
     - Side or width
   * - slice at 12,000 cells
     - 2,400 flops and 9,600 others, about 1,640 um²
     - about 3,800 um²
     - about 7,000 um²
     - about 84 um square
   * - slice at 24,000 cells
     - 2,400 flops and 21,600 others, about 2,600 um²
     - about 3,800 um²
     - about 8,800 um²
     - about 94 um square
   * - spine
     - about 8,000 flops and 11,600 others, about 3,800 um²
     - about 2,700 um²
     - about 10,100 um²
     - about 48 um over a height of 212 um

The first die estimate takes 100 um slices and a 53 um spine, which leaves room for the halos beside the slices. The slice and spine outlines are set from the first synthesis count with its scan flops, hold buffers and port buffers, and the die follows from them.

Slice
~~~~~

The lane pins are on the slice's west edge with the FIFOs next to them. The lookup, sampling and copy stages run eastward to the copy and configuration pins on the east edge, which faces the spine. The clock pin is at the middle of the east edge.

The six macros stand upright (long side vertical), flush with the north and south edges, with pin edges facing logic and not another macro. From west to east the slice holds the lane FIFOs, a sampling register file at each edge with its pins to the east, the issue and counter channel, a back-to-back pair of descriptor SRAMs at each edge with pins to the west and east, and the decide, copy and configuration logic out to the east edge. The north macros are flipped about the x axis, so that their clock and enable pins face the middle of the slice. Each pin edge faces at least 6 um of logic, and each macro has a halo of 1.08 um.

Spine
~~~~~

The eight bank register files stand upright in two columns back to back on the spine's centre line, banks 0 to 3 in the west column and 4 to 7 in the east column, north to south. Their pins face outward to the debit engines, which sit beside them. The input crossbar lies between the engines and the slices' copy ports. The output crossbar and the enqueue registers are at the south end, next to the ``enq*`` pins, and the register port is at the north end, next to the ``reg_*`` pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Pitch
   * - top west
     - pipes 0 and 1
     - 392
     - M4
     - about 0.5 um along slices 0 and 1
   * - top east
     - pipes 2 and 3
     - 392
     - M4
     - about 0.5 um along slices 2 and 3
   * - top south
     - enqueue ports 0 to 3, west to east
     - 264
     - M5
     - about 0.2 um, centred on the spine
   * - top north
     - register port, clocks, resets, scan
     - 104
     - M5
     - about 0.5 um, centred on the spine
   * - slice west
     - lanes 0 and 1
     - 196
     - M4
     - about 0.5 um
   * - slice east
     - copy, configuration, ``init_done``, reset, clock, scan
     - 226
     - M4
     - about 0.4 um

Routing and power
-----------------

Slices route on M1 to M6, and the top on M1 to M7. M8 and M9 carry only power.

The slice grid has row rails on M1 and M2, vertical straps on M5 and horizontal straps on M6. The M5 straps also join the macros' supply pins, which are on M4. The M6 straps are the slice's supply pins, 18 pairs 5.4 um apart. The top has the same rails and M5 and M6 straps in the spine and strips, vertical M7 straps (0.544 um every 10.8 um) over the spine and strips, and an M8 and M9 mesh over the whole die (1.6 um every 5.4 um on M8, 1.8 um every 6.0 um on M9, for each rail). Over each slice its own grid replaces the top's M7 and M8. It has two M7 straps of each rail within 1.8 um of the slice's centre line, the 10.8 um straps elsewhere, and an M8 pair over each pair of supply pins. The M9 lattice puts a VDD strap 1.8 um east of the west slices' centre line, which leaves a strap of each rail within 1.8 um of every slice's centre line.

The mesh is fed at modelled bump sites on M9. VDD and VSS bumps alternate on a checkerboard of 24.71 x 22.80 um over the whole die, 45 for each rail, so that bumps of one rail are at most 49.4 um apart in x and 45.6 um in y. Each bump is fed on every M9 strap of its rail under its 16 um pad, at five points along each strap, because a point source would show a drop at the feed that the real bump does not have.

IR budget
~~~~~~~~~

The static IR budget is 2.5% per rail. It is shared as 0.6% in the slice and 1.9% at the top, because the two drops add on the way from a bump to a slice cell, and the top carries the whole die's current through M9 while the drop inside a slice is small. The analysis runs at the typical corner (0.7 V), where 1.9% is 13.3 mV. For it each 256x64 SRAM draws 3.0 mW and each 128x64 register file 2.0 mW at full rate, on top of Liberty's figures. The standard cells' power comes from the activity of the sustained workload run. The top then draws 215.5 mW, 0.31 A, of which each slice takes 55.3 mA (run ir-top-03).

The analysis draws a slice's current at the middle of each of its M6 supply pins, and the pin is 0.288 um wide, 1.32 ohm/um at 0.38 ohm/sq. In the grid of the first full pass the nearest M7 strap stood 3.0 um from that point, and that segment alone took about 11 mV. We share the 13.3 mV as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Share
     - Derivation
   * - bumps and the M8 and M9 mesh
     - 3 mV
     - 6.8 mA a bump into a cell of 1,127 um² (radius 18.9 um) from a pad of radius 8 um. The mesh sheet is 0.401 x 5.4 / 1.6 = 1.35 ohm/sq on M8 and 1.34 on M9, so the drop is 6.8 mA x 1.35 / 2 pi x (ln(18.9 / 8) - 0.41) = 0.7 mV. The 25 um mesh of 1.6 um straps (6.27 ohm/sq, 15.4 mA a bump) gave 12.3 mV by the same sum.
   * - M8 and M7 over a slice, into its pins
     - 6 mV
     - 3.1 mA into each pin, fed at 0.6 and 1.8 um from its middle, then every 10.8 um. With about 0.5 ohm for each V6 array, the pin's paths sum to about 1.5 S, and the M7 from the M8 pair to the pin adds about 0.4 ohm. That is about 1.1 ohm, 3.4 mV, with about 0.5 mV in the slice's M8.
   * - spine cells, M7 down to the rails
     - 6 mV
     - The slice's own run gives 0.50% for the same M1 to M6 grid fed at its M6 straps. M7 straps every 10.8 um meet M8 every 5.4 um, which adds under 1 mV.

The two paths do not add, so each of them stays within 13.3 mV with about 4 mV to spare. The strap widths are near the deck's limits: M7 at most 0.64 um wide, and M8 and M9 under 2 um with 1 um of spacing. The measured drop is in runs ir-top-02 (before) and ir-top-03 (after).

Clock tree
----------

``core_clk`` enters at the centre of the north edge and runs down the spine to the die centre. From there a balanced H reaches the four slice clock pins at the middle of the slices' east edges, which face the spine. The top's leaves are delayed to match the slices' insertion delay, taken from the slice's timing views, so that skew across the hierarchy stays within 100 ps between any two registers, the slice port registers included. The SRAM and register file clock pins are leaves of the register tree, not of a separate macro tree. ``reg_clk`` enters on the north edge and has a small tree of its own in the register front end.

Clock gating
~~~~~~~~~~~~

Every register group with a load enable has an integrated clock gate (``ICGx1_ASAP7_75t_R`` behind a wrapper, SE from ``scan_en``). The coarse gates for the lane FIFOs, the slice pipelines and the bank engines sit high in the tree, and their branches are balanced with the ungated leaves.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Branch
     - Enable
   * - lane FIFO
     - 2 per slice
     - the lane's entries and write pointer
     - the lane's ``valid`` in the same cycle, or the slice's registered reset
   * - slice pipeline
     - 1 per slice
     - FIFO read side, merge, lookup stages, copy buffer, configuration, lane counters, init
     - either lane's ``valid``, a lane FIFO not empty, a request in the lookup stages, the copy buffer not empty, a credit returning, a configuration access, a counter update, init running, or the slice's registered reset
   * - bank engine
     - 1 per bank
     - bank stages, forward and held registers, output FIFO, bank init
     - a spine FIFO head for this bank, a register operation for it, the sweep slot, a valid in any of its stages, its output FIFO not empty, init running, or the top's registered reset
   * - spine FIFO
     - 1 per slice
     - the FIFO's entries and credit flop
     - a copy arriving, the FIFO not empty, a credit being returned, or reset
   * - register port, core side
     - 1
     - decode, command and read-data registers, slice and bank requests
     - the synchronized request, the core not idle, or reset

A gate enabled by its upstream valid alone would lose the first request of a burst and strand a lone request, and flops behind a closed gate would not take their synchronous reset. Note that the bank engine's gate stays open until all stage valids have cleared. Its forward and held registers keep their valid bits behind the gate, and a stale entry could otherwise match a new operation when the gate reopens.

Scan
----

Scan is full and mux-D, with ``SDFH`` cells and synchronous resets. Eight chains run from ``scan_in[i]`` through slices 0, 1, 3 and 2 and then the top's own flops to ``scan_out[i]``. The ``reg_clk`` flops form their own segment at the end of chain 7, behind a lockup latch that is transparent while ``core_clk`` is low. No chain ends on a synchronizer's first stage. The top's segments are balanced so that chain 7, with its ``reg_clk`` segment, is no longer than the others. With about 2,400 flops in each slice and 8,000 in the top (estimate), a chain holds about 2,200 flops.

Each level's flops are stitched by place after the first global placement. At the top, where a chain crosses the trees of many clock gates, each chain keeps its flops and is ordered again once the clock tree stands. It runs depth first down the tree, nearest branch first, so that neighbouring flops share the tree down to their last buffers and the derates of the tree do not cost the shift path a hold buffer (run scan-order).

The kit's scan flop has only an inverted output, and a chain inverts where it passes one. The scan shift simulation expects at ``scan_out[i]`` the stream at ``scan_in[i]`` delayed by the chain's length and inverted when the number of scan flops in the chain is odd.

Power
-----

Standard-cell power in idle, with both clocks running and no copies offered, must be at most 15% of the power at sustained full load. In idle these still switch:

* the clock trunk and the branches down to the coarse gates, and the ungated flops (reset stages, synchronizers, the sweep slot and the top's init-done logic),
* each bank engine for one cycle in eight, for the sweep's read and write of one entry,
* the register front end on ``reg_clk``.

The design review estimated idle at about 10% of full load. Both figures are taken from the same corner and clocks, with activity from the testbench.

Crosstalk
---------

The sign-off command does not analyse crosstalk, so we bound its delay on the final layout. The whole design is timed flat in both modes with every extracted coupling capacitance doubled at SS, judged on setup, and removed at FF, judged on hold, with the same OCV and uncertainty, and no slack may be negative (``make check-crosstalk``). The router's repair buffers no net against crosstalk for its length alone at the top. A stage after detailed routing instead reads the extracted wires of its level at the same two bounds and repairs the ends that miss there, at both levels (runs crosstalk-01 and crosstalk-02). Glitch noise, where a quiet net is disturbed by a switching neighbour, is not analysed.

Sizes
-----

The specification's estimates are corrected to the measured sizes below. Nothing was added or removed to reach the estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized (synth-01)
     - Placed, with scan, port and hold buffers
   * - slice
     - about 24,000 cells
     - 11,119 cells, 2,863 flops, 1,590 um²
     - 13,918 cells, 2,093 um² (place-slice-3)
   * - top, own cells
     - 16,000 cells, plus about 3,200 hold and 1,152 port buffers
     - 29,940 cells, 8,027 flops, 4,374 um²
     - 37,831 cells, 5,801 um² (place-top-6)
   * - whole design
     - about 112,000 placed cells and 32 macros
     - 74,416 cells
     - 93,503 cells and 32 macros

After the clock tree and routing (runs signoff-slice-04 and signoff-top-07) the slice holds 14,656 cells and the top 38,171 of its own, with 5,663.5 um² of standard cells. The top's scan chains are ordered down the clock tree, so that shift paths need few hold buffers, hold repair pads only ends that miss its margin, and long spine nets get no buffers against crosstalk by their length (runs scan-order, hold-repair and crosstalk-02). Release 1.0 held 51,017 of the top's own cells, with 7,023 buffers of the repair on global routes, most of them such cures, and 6,470 hold buffers (run scan-order, trial T0). The whole design holds 96,795 placed cells and 32 macros. The corrected planned size is 14,700 cells for the slice, 38,200 of its own for the top and 96,800 for the whole design. The slice falls short of its estimate because its FIFO entries hold the 48 request bits that the MSA reads rather than all 96. The top exceeds its estimate mainly through the eight banks' pipeline registers (entry, payload and forward registers of four stages) and their four-entry output FIFOs. The locked limits give each level a cell ceiling of twice its estimate (48,000 and 32,000), which synthesized cells may exceed by half. It is a ceiling, not a planned size.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - setup
     - met in ``func`` and ``shift`` at SS with OCV, both levels
     - sign-off timing
   * - hold
     - met at SS and FF, both levels
     - sign-off timing
   * - SLVT instances
     - none at any level
     - the project's own count
   * - idle power
     - standard cells at most 15% of sustained full load
     - the project's own power script
   * - ``core_clk`` skew
     - within 100 ps across the hierarchy
     - sign-off skew at port registers and the flat timing check
   * - static IR drop
     - 0.6% in the slice, 1.9% at the top, 2.5% per rail in all
     - sign-off IR check at each level
   * - latency
     - at most 12 cycles uncontended
     - ``FIGURE latency_cycles``
   * - throughput
     - at least 2,000 copies per 1,000 cycles
     - ``FIGURE copies_per_kcycle``
   * - utilization
     - 52% at the start in each slice
     - the floorplan check in CI

RTL freeze
----------

The RTL was frozen at commit 41a0eaa. Release 1.6 mends its register front end (``rtl/top/msa_reg_front.sv``) in place (see Release 1.6), and no other RTL file has changed since the freeze. At the freeze the lane FIFO depth is 20, and the outlines are those of the first routed layouts:

.. list-table::
   :header-rows: 1

   * - Outline
     - Size
     - Area
   * - slice die
     - 82.944 x 95.040 um (core 81.216 x 92.880 um)
     - 7,883 um²
   * - top die
     - 247.104 x 205.200 um (1.20:1)
     - 50,706 um²

The slice's utilization by the plan's definition is 52.5% at the floorplan. A later RTL change needs a reason from a report, a review or a failing test, and gets the same review as the plan.

Release 1.2: the KEEP change as an ECO
--------------------------------------

Release 1.2 adds the KEEP bit of ``BUDGET[s]`` (*MSA interface*, Byte budget). The slice does not change, and the top is not laid out again. We build 1.2 as an ECO on the routed top of release 1.1, as a block that has gone to chip integration takes a late change.

The change is kept as patches in ``eco/`` on the RTL (see RTL freeze), and ``make`` still builds and signs off the 1.1 top from the RTL without them: ``rtl.patch`` (``op_keep`` from bit 15 of the captured write data in the register core, taken to the eight banks, and the compare and select in each bank) and ``tb.patch`` (the reference model and the bench cases). ``make eco-src`` applies them to a copy in ``build/eco/src``. The patched RTL is synthesized for the equivalence check only.

In each bank the credit of a budget write is 16 x B unless KEEP is set and the forwarded credit is below 16 x B in its upper 16 bits, when the forwarded credit stands. Where the upper bits equal B, 16 x B is the smaller or the same value, so the compare needs no low bits. Every other operation keeps the forwarded credit, as in 1.1.

Netlist patch
~~~~~~~~~~~~~

No tool computes a functional patch, so the new logic of one bank is written in ``eco/keep_cells.sv`` in terms of what the 1.1 netlist offers: the inverted outputs of the forward select, of both credit registers (decide and result stages), of the operation flags, and of the captured write, bit 15 and B, and the data input of each credit result register as 1.1 forms it. It gives the new data input of each of the 20 result registers. Synthesis maps it with the trimmed cell list. Its constraints keep the 1.1 data input to one fast gate on its way to the register, because that input arrives at the end of the debit loop. It maps to 79 cells a bank.

The first layout stage (``flow/keep_cells.tcl``, 7_1_keep_cells) reads the routed 1.1 top and:

* takes out every fill cell and keeps a list of them, and fixes every other start cell in place,
* creates each bank's 79 cells under names that start with ``keep_b``, and one buffer for the forward select, so that the flop at the head of the debit loop carries one load more, not twenty,
* connects B, KEEP and the write flag to the copy of each captured bit nearest to the bank, found through the buffers that already carry it across the spine,
* moves the data input of each credit result register to the new select,
* puts each new cell at the mean place of the start cells that it connects to and legalizes, so only new cells move, and stops if any start cell moved,
* routes the touched nets again incrementally.

The second stage (``flow/keep_repair.tcl``, 7_2_keep_repair) keeps every start cell from sizing and removal, and repairs limits and the ends that miss at the crosstalk bounds (coupling doubled at SS, removed at FF) with the margins of ``flow/settings/msa_top_eco.tcl``. Repair can then only add buffers. It routes the nets whose pins changed, puts every start fill cell back with its own name and place where no new cell stands, lists those that can't go back, and fills the gaps left with new fill. The flow's finishing stage then writes the final database, netlist, parasitics and GDS. The layout stage 5_3_eco of 1.1 repairs at the crosstalk bounds; the ECO's stages are named after the KEEP bit so that the two are not confused.

Frozen table and goals
~~~~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off level, ``msa_top_eco``, with the locked limits of ``msa_top``, the same modes, constraints, crossings and exceptions, the patched bench and the patched RTL. Its ``[frozen]`` table starts from the DEF of the routed 1.1 top that ``make`` builds:

.. list-table::
   :header-rows: 1

   * - Kept
     - Meaning
   * - ports, pins, pin order, outline
     - The block's boundary for chip integration is that of 1.1.
   * - clock tree
     - No clock buffer, gate or sink is added, moved or taken out.
   * - placement
     - No start cell moves or goes. The check does not count fill, and the ECO's record lists the fill taken out.

Nothing is excepted. The level's goals are 0 cells moved, 0 cells removed and at most 800 cells added, about 55 a bank for the compare and the select and buffers for ``op_keep`` across the spine, doubled. Rebuilding the forward multiplexer from the credit registers costs 20 cells a bank more than the estimate but adds no load to the multiplexer's outputs, which the debit loop needs. Equivalence is proved against the synthesized patched RTL, and the project's checks (flat timing and the crosstalk bound with the 1.1 slice, skew, SLVT count, scan shift, four-state reset, idle power, floorplan and scan rules) run on the ECO'd top in ``make signoff``.

In run release-04 the ECO added 685 cells (632 of new logic, 8 buffers of the forward select and 45 buffers of the repair of limits), moved and removed none, and rerouted 1,792 nets. The 1.2 top holds 38,856 cells of its own and the whole design 97,480, with 5,739.1 um² of the top's own standard cells. Sign-off setup at SS fell from +144.5 ps to +111.0 ps, on the debit loop of bank 4 from its forward select, and hold at FF was +13.2 ps (1.1: +13.1 ps; run eco-keep-01).

The repair margins of the ECO stay those of 1.1 at the crosstalk bounds, 20 ps of setup and 15 ps of hold. The flow's extraction reads hold at register file ends up to 23.5 ps better than the flat check, so a margin that covered every end would be 25 ps, but it would pad about 840 start ends that the ECO does not touch. The ECO reaches no register file end, and the flat checks judge its own ends (runs extraction-trace and eco-keep-01).

Release 1.3: a 900 MHz speed grade
----------------------------------

Release 1.3 is the 1.2 design, KEEP included, closed at 1.111 ns at SS on the same trimmed cell list without SLVT, as a drop-in for the chip. The 800 MHz grade stays as it is, and ``make`` builds and signs off both. Every count in ``core_clk`` cycles keeps its value (*MSA interface*, Resets), so the RTL and the bench are those of 1.2.

The grade is a fresh implementation, not an ECO. ``make grade900-TARGET`` builds any target for it in ``build/grade900``, from the RTL with the 1.2 patches (and any patch in ``grade900/``, of which there is none), with the grade's own constraints and with settings in ``flow/settings/LEVEL_900.tcl`` that override the level's own. Its sign-off levels are ``msa_slice_900`` and ``msa_top_900``, with the same modes, clocks, port names, crossings and exceptions as 1.2. The top's level takes ``msa_slice_900`` as its macro, and both run the patched 1.2 bench at 1.111 ns.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 800 MHz
     - 900 MHz
   * - ``core_clk`` in ``func``
     - 1.25 ns
     - 1.111 ns
   * - pipe lanes at the top pins, each way
     - 625 ps
     - 555.5 ps, half the period
   * - enqueue ports, each way
     - 500 ps
     - 444.4 ps, 40% of the period
   * - register port on ``reg_clk``
     - 4 ns
     - 4 ns
   * - crossings and reset pins, maximum delay
     - 1,250 ps
     - 1,111 ps
   * - slice lanes, each way
     - 700 ps
     - 631 ps
   * - slice spine ports, each way
     - 750 ps
     - 665 ps
   * - memory power for IR
     - 3.0 and 2.0 mW
     - 3.375 and 2.25 mW

The slice's lane budget is the top's plus the 75 ps left to the top for its port buffer and wire, as at 800 MHz. The spine budget splits the 1,041 ps between the registers on both sides (the period less two uncertainties) in the 800 MHz proportion, 411 ps inside the slice and 630 ps across the channel. The crossings stay held to one ``core_clk`` period, which is still less than the two ``core_clk`` edges that the synchronized level takes, so the argument of the 800 MHz grade holds. In ``shift`` every clock is 10 ns and the other ports keep their ``func`` budgets.

Floorplan
~~~~~~~~~

The slice outline comes out at 82.944 x 95.040 um from its own cells, as in 1.2. The top's cells would widen the die by one step (247.968 um), so the grade holds the die at 247.104 x 205.200 um, which fills the spine to 50.4% against the 50% that sizes it. The top copies every signal pin of the routed 1.2 top from its DEF (layer, shape and place), because the pins that the placer picks follow the netlist. The frozen table of ``msa_top_900`` starts from that routed 1.2 top and keeps ports, pins, pin order and outline. The grid, bump sites and layers are those of 1.2. Cells and macros are placed afresh.

Flow
~~~~

- The ECO stage at the crosstalk bounds times with sign-off's extraction of the routed layout, scaled to the bounds, in place of the router's. Make runs the sign-off command's extraction alone on ``5_2_route``, because the router's extraction reads the coupling lower and hold up to 33 ps better than the flat check. This stage is the last hold repair of both levels.
- The slice orders its scan chains down its clock tree and repairs hold only at ends that miss, as the top has since 1.1.
- Routing the descriptor read data at twice the spacing was tried and dropped (run grade900-02).

No RTL change was needed. The first runs met every class of path at the crosstalk bound, because synthesis, placement and every repair aimed at the new period, and no stage was added. The debit loop stays one cycle and the latency 10 cycles. The plan's estimate of the bound near -122 ps took each 1.2 path to lose the whole 139 ps (run bound-paths-04). The first runs read +2.7 ps (run grade900-01), and repairing on sign-off's extraction brought the bound to +21.8 ps (run grade900-02).

The project's checks run on the grade as on 1.2, with ``msa_slice_900`` in the flat checks. The hand-off of each grade goes to ``build/handoff/grade800`` and ``build/handoff/grade900``.

Release 1.4: spare cells and a metal-only fix
---------------------------------------------

Release 1.4 rebuilds the 900 MHz grade with islands of spare cells in its base layers, and then adds the paired drop-count read ``DROPS_PAIR[s]`` (*MSA interface*, Register map) to the routed top as a metal-only fix built from those spares. The 800 MHz grade does not change. A sweep of all 1,024 ``DROPS[s]`` reads fits the interval at both grades, and at 900 MHz the paired read halves the number of accesses.

The levels are ``msa_slice_900`` and ``msa_top_900`` for the base, still a drop-in for 1.2, and ``msa_top_900_meco`` for the fixed top.

Paired drop-count read
~~~~~~~~~~~~~~~~~~~~~~

``DROPS_PAIR[s]`` at 0x2400 + s for even s returns the count of session s in [15:0] and of session s + 1 in [31:16], and clears both. Odd addresses of the range read 0 and clear nothing, and a write has no effect. The address carries the even session, so the captured address gives the word (``addr_q[9:3]``) and the even bank (``addr_q[2:0]``) as for ``DROPS[s]``, and the odd bank is the next one at the same word.

The register core takes a pair read as the drop-count read of the even session: on the take, bit 10 of the command's address is cleared on its way into ``addr_q`` and a flag ``pair_q`` is taken beside it, so the decode, the bank access and the clear of 1.2 serve the pair as they stand. ``pair_q`` runs on the ungated clock, whose spare flop carries it in the fix; a take while the clock gate is shut is taken again on the edge that leaves IDLE, which the gate passes. The register core starts both bank operations on the same edge. A register operation waits only for the sweep slot, which all eight banks share, so both banks take and complete in the same cycles. Both halves are captured on the even bank's completion, the upper half from the odd bank beside the even bank that completes, and an assertion checks that the two completions coincide. The one-hot assertion on the operation valids allows a pair.

The change is ``eco/pair_rtl.patch``, all in ``msa_reg_core``, and ``eco/pair_tb.patch`` for the model and the bench. Both apply on top of the 1.2 patches (``make grade900-meco-src``). The banks, the spine and the slices do not change, nor does any other register.

Spare plan
~~~~~~~~~~

The spare types are LVT cells, so that a fix is no slower than the logic beside it (``flow/spare_types.tcl``): two-input NAND and NOR, AOI21, AOI22, AOI211, OAI21, OAI22, OAI211, AO21, AO22, AO221, OA21, OA22, OA211, inverters, buffers, hold buffers, scan flops and tie cells. The counts are derived from the logic that a fix of each kind takes, mapped by synthesis onto the spare types alone (``tools/spare_map.tcl``):

.. list-table::
   :header-rows: 1

   * - Island
     - Derivation
     - Cells
   * - each bank, in four islands along its registers
     - the 1.2 KEEP logic of one bank maps to 81 spare cells (35 AO22, 14 inverters, 7 AOI22, 7 OA22 and 18 others), taken one and a half times (126), with 16 buffers (one for each bit of read data that a fix takes from a far bank), 2 hold buffers, 2 flops and one each of OA21, AOI211 and OA211
     - 149
   * - register core, in three islands beside its control registers
     - the first ``DROPS_PAIR`` delta (run meco-01) mapped to 161 spare cells, of which 40 are buffers of far inputs that stand at the banks; the other 121 (14 of them buffers) taken twice, with 4 hold buffers and 2 flops
     - 252
   * - four coverage islands over the spine
     - one of every type, more of the common ones
     - 35 each
   * - slice, eight coverage islands on a 4 x 2 grid
     - the same mix
     - 35 each

That gives 1,584 spare cells at the top (about 4% of its own cells) and 280 in the slice (1.9%). Each island has a tie-high cell of its own and one tie-low cell for every 24 inputs, which adds about 250 tie cells at the top and 48 in the slice.

The spares are inserted after global placement (``flow/spares.tcl``, stage 2_2_spares), at free sites near their anchor, and fixed in place there. Detailed placement then moves the logic off them. Every input that carries no scan or clock signal is tied low through a tie cell of its island, so that a fix cuts one connection on metal, and outputs are left open. The logic spares and tie cells are held from repair from insertion on.

Spare flops take the clock of the nearest register of the unit beside them, so they are sinks of the tree in the base layers and a fix that uses one keeps the tree. At the top they take it ahead of that register's clock gate. Behind a gate, the sign-off equivalence check left the next states of 23 spare flops undecided, since the RTL lacks them, and on the free clock it proves them. The slice keeps the gated clock, under which its check passes, because on the free clock the tree moved the memory clock buffers and the slice's drop read 0.715% against 0.6%. The spare flops are stitched into the scan chains like any flop. A held flop stops the tree builder, so the spare flops are let go for the tree alone and held from then on. ``make grade900-check-spares`` compares the cell, place and orientation of every spare in the routed layout with the record written at insertion, and fails on a copy of the record in which one spare has moved by a site.

Metal-only fix
~~~~~~~~~~~~~~

The fix starts from the routed base. It is written as a delta on named nets of the base netlist (``eco/pair_delta.sv``), as the 1.2 cells were, not as the fan-in cones of the changed registers, which would take the read multiplexer of ``rdata`` again:

* The RTL change takes a pair read as the drop-count read of the even session: on the take, bit 10 of the command's address is cleared on its way into ``addr_q``, and a flag ``pair_q`` is taken beside it. The delta does both on the command's side of the take, where the crossing from ``reg_clk`` leaves more than 500 ps, so the base decodes the pair with its own logic and no new gate stands between the captured address and the banks. The bank access, the clear and the even bank's valid follow from the base logic. ``pair_q`` is a spare flop of the register core's islands, on the free clock and on its scan chain.
* The valid of each odd bank is set beside the even one: the delta replaces the inverter into the set term of that valid's D (the C term of an AO332, whose other input is WAIT out of reset) by a NAND with the pair's start term, so the valid's old data input, which carries the clear from the sweep slot, keeps its wiring.
* On the even bank's completion the upper half of ``rdata`` takes the count of the odd bank beside the bank that completed, through one OA21 on the old data input. Only the pair's two banks have an operation, so no address select is needed there.

``eco/pair_binding.txt`` names the net of each port of the delta by the register and pin that it belongs to, which keep their names through the layout. Synthesis maps the delta onto the spare types alone, hold buffers aside, with at most six loads a gate (``eco/pair_delta.sdc``). The odd banks' read data and the even banks' completion flags come from flops that are too weak to drive a second long wire to the register core, so the delta gives each of these 72 inputs a buffer of its own, and each control flop of the register core that it reads an inverter beside it, so that the base's own paths from that flop gain only a short branch. The gates on which timing turns (the joins, the odd half and the start term) are written cell by cell, and the rest is mapped. The delta maps to 207 cells, 77 of them buffers, and one spare flop. ``scripts/meco_delta.py`` writes the edits, the list of nets that the fix changes and the assignment with each gate's distance to its farthest load. Gates are placed from the outputs back. Each takes the nearest free spare of its type to the base pins that its output takes over, or else to the new gates that it feeds, so the new logic gathers at the registers that it feeds. A buffer or inverter of a base input goes beside that input's flop instead, to drive the long way. A spare that a choice holds is kept from every other gate. A new gate takes the copy of a buffered base net nearest to it, as the 1.2 cells did. A gate can be held to another spare, and a spare kept out, in ``eco/pair_choices.txt``, which is how timing and the router's leftovers are repaired.

The edit stage (``flow/meco_edit.tcl``, 7_1_meco_edit) connects the spares and takes out the wires of every changed net. The routing stage (``flow/meco_route.tcl``, 7_2_meco_route) runs in a scratch session from the DEF. Every other net becomes a special net with its wires as fixed shapes, and only the changed nets are routed. ``scripts/meco_splice.py`` puts their wires into the edited DEF, and stops unless every other net and every cell is as in the base. No cell is added, removed, moved or resized, and fill stays.

In release 1.4, ``msa_top_900_meco`` had the locked limits of ``msa_top_900`` and a ``[frozen]`` table that started from the routed base and kept ports, pins, pin order, outline, clock tree and base layers. Its goals were 0 cells added, removed, moved and resized, at most as many nets rerouted as the fix changed, and a sweep of all 512 pairs in at most 72,000 cycles. Equivalence was proved against the synthesized patched RTL, and the project's checks ran on the fixed top with ``msa_slice_900``. Release 1.6 lays the 900 MHz top out from the sources with ``DROPS_PAIR`` (see Release 1.6).

In the runs of this work the fix takes 207 spares, adds, removes, moves and resizes no cell, changes and reroutes 376 nets and twelve masks (M2 to M7, V1 to V6), and passes sign-off at +54.1 ps of setup and +14.0 ps of hold, and the crosstalk bound at +9.4 ps, where the worst end of the register core has +23.7 ps (run meco-03). The first fix (run meco-01) forced ``addr_q[10]`` to 0 after the flop, which put the range decode about 100 ps late where the base has 74 ps at the bound, and five trials of routing and of that delta left the bound 142 ps short (run meco-02). The flag taken with the command removes that decode, and with it the need for a base with more margin. Two findings of those runs stay in the spare plan's notes: the odd ``op_valid`` flops lie 17 um from the nearest island, so a join at their D doubles back on the sweep slot's path, and an island's tie-high cell has no net in the base, so a fix that connects it counts as an added cell in the sign-off command's frozen figures; the fix takes its constant from a tie-high of the base instead.

Release 1.5: a compact derivative of the 800 MHz grade
------------------------------------------------------

Release 1.5 is the 1.2 design at 800 MHz with the lane FIFO depth at 12, laid out in a new outline of at most 46,800 um² for the cost-down die of the line card, under the 1.2 floorplan rules. Clocks, modes, port budgets, constraints, register map and targets are those of the 800 MHz grade, which stays in main at depth 20, as does the 900 MHz grade. The derivative carries spare cells by the 1.4 spare plan.

``make compact-TARGET`` builds any target for it in ``build/compact``. Its only source change is ``eco/compact.patch``, applied after the 1.2 patches to a copy of the sources. Its levels are ``msa_slice_compact`` and ``msa_top_compact``, whose limits equal those of ``msa_slice`` and ``msa_top_eco`` but for the die-area goals of 7,300 and 46,800 um². Each has a ``[frozen]`` table that starts from the routed 1.2 level (``msa_slice``, and the 1.2 top ``msa_top_eco``) and keeps ports and pin order. The locked 1.2 bench runs on the derivative at 1.25 ns.

Lane FIFO depth 12
~~~~~~~~~~~~~~~~~~

The slice is bound by its macros. The four SRAMs and two register files with their halos block 3,797 um², and they set the least core height of 88.32 um (two RAM rows with halos and the 2.16 um band between them). At depth 20 and 52% the slice stays near 7,900 um² and the top near 48,800 um², so the outline can only come down with fewer cells. The lane FIFOs are the one part of the slice that the specification lets us size: 12 entries is the low end of the accepted 12 to 20. Each entry of both lanes costs about 365 cells and 52 um² of synthesized area, and the derivative's slice synthesizes to 8,194 cells and 1,176.6 um² against 11,119 and 1,590.4 um² at depth 20.

A lane's ``ready`` still falls while the FIFO has room for every request that the pipe may send after it, so the interface is unchanged. *MSA integration notes* (Lane back-pressure) give what 12 and 20 entries absorb.

Outline
~~~~~~~

The floorplan scripts size both levels as in 1.2, from the first synthesis at depth 12, with the settings of ``flow/settings/LEVEL_compact.tcl``. The measured outline of run compact-01 stands beside the plan's estimate:

.. list-table::
   :header-rows: 1

   * - Part
     - 1.2
     - Estimate
     - Measured (run compact-01)
   * - lane FIFO depth
     - 20
     - 12
     - 12
   * - slice cells, sized with scan flops and hold allowance
     - 1,965.3 um²
     - about 1,500 um²
     - 1,495.1 um²
   * - slice die
     - 82.944 x 95.040 um, 7,883 um²
     - about 78 x 90.7 um, 7,100 um²
     - 77.328 x 90.720 um, 7,015.2 um²
   * - slice utilization at start
     - 52.5%
     - 52%
     - 51.6%
   * - top die
     - 247.104 x 205.200 um, 50,706 um²
     - about 236 to 238 x 196.6 um, 46,400 to 46,800 um²
     - 236.736 x 196.560 um, 46,532.8 um² (1.20:1)
   * - spine width
     - 62.640 um
     -
     - 66.096 um, 65.699 um needed at 50%
   * - spine rows, utilization
     - 56.2% (57.0% with taps)
     - about 55 to 60%
     - 56.4%, 58.3% with spares
   * - spare cells, slice and top
     - none
     - about 280 and 1,580
     - 280 and 1,584, with 48 and 246 tie cells

The slice's core comes to 6,695 um² at 52% (1,495 um² of cells over 2,898 um² free, with the 3,797 um² of macros), which at the least core height gives 75.6 um of width. The top's height is two slices, the 10.8 um channel and the margins, 196.56 um. At 1.2:1 that asks for a width of 235.9 um, and the spine that the top's 5,172 um² of sized cells need at 50% asks for 236.3 um. The die takes the wider on the 0.864 um step.

The changes from the 1.2 settings follow from the outline:

- The port strips narrow from 6 to 4.9 um. At 6 um the die would be 238.9 um wide and 47,043 um². The strips hold only the lane port buffers, and 4.9 um still leaves 6 um of logic clearance in front of the slices' pin edges, which 4.0 um did not.
- The slice's column shares are 0.312, 0.304 and 0.384, so the lane FIFO column narrows with the FIFOs. The shares put each register file under two M5 strap pairs of each supply, as on the 1.2 slice, with its pins half an M5 pitch off the tracks. Other shares left 632 M4 spacing faults at the register file pins, or one VDD strap pair and a drop of 0.668% in the slice.
- The top's grid keeps the 1.2 rules for the new slice width: two M7 straps of each rail within 1.8 um of each slice's centre line, and the other M7 pairs of a slice 3 um clear of them. The M9 straps keep their 1.2 offset from the die's west edge. Moved to keep their 1.2 place against the slices' centre line, they left a VDD strap 0.04 um wide at the west core edge. The bump map is drawn again on the new die: 40 bumps of each rail on a 23.67 x 24.57 um checkerboard.
- The spare islands keep their places within the outline.

Pins keep their edge and their order along it. Each pin takes its place in the 1.2 layout scaled by the ratio of the edge lengths, on the nearest track at least two tracks past the pin before it, with its 1.2 layer and shape (``flow/pin_order.tcl``). The 1.2 pin placement alone changed the order of 252 slice pins, because its trial placement follows the netlist, and grouping each pin group in the 1.2 order packed the group at the least pitch.

Flow
~~~~

The derivative runs the flow of the 900 MHz grade: the ECO stage at the crosstalk bounds times with sign-off's extraction of the routed layout, both levels order their chains down the clock tree and repair hold only at ends that miss, and the top's H is balanced against the slices' insertion delay as it stands. One fault that the new outline brought out was fixed in the flow for every level. The clock tree stage steps a macro under the supply straps by at most a site short of its halo, because a step of the whole halo put the top's west banks against the rail ends, where the router left 992 spacing faults on M1 and M2. The 800 and 900 MHz layouts never stepped that far, so they do not change.

The first routed run met every target (run compact-02). With the pins at their 1.2 places scaled to the new edges (run compact-03) the derivative has setup +86.6 ps and +143.9 ps at SS, the crosstalk bound +35.3 ps of setup and +12.5 ps of hold, skew 56.5 ps, and a drop of 0.516% in the slice and 1.572% at the top.

Release 1.6: the staging register under reg_rst_n
-------------------------------------------------

Release 1.6 keeps the staging register unchanged through ``reg_rst_n`` until the core has taken or dropped a request that the reset cut off (Register port, above), so that a cut-off ``DESC_HI`` write commits either nothing or the 64 bits that the host wrote. The bench case ``desc_hi_reg_reset`` (``eco/desc_hi_reset_tb.patch``) sweeps the reset over the end of init at every ``reg_clk`` phase. The sign-off bench takes twelve runs at most, which each level's cases fill, so ``make desc-hi-reset`` runs it at each grade, and ``make desc-hi-reset-bad`` must see it fail on a front end whose reset clears the word at once (run desc-hi-reset-01).

Every top is laid out from the mended RTL. The slices are those of 1.5.

* The 800 MHz grade runs its 1.2 chain: the 1.1 top from the mended RTL, then the KEEP ECO of 1.2 on it. The mended top needs 0.34 um more spine than the 1.1 outline gives at 50%, and the pin placer follows the netlist, so the top is held to the shipped outline (``die_width`` in ``flow/settings/msa_top.tcl``) and copies every signal pin from ``flow/pins/msa_top.def``, the outline and pins of the routed 1.2 top of 1.5. ``make check-pins`` compares both tops with that file.
* The 900 MHz top is laid out from the sources with ``DROPS_PAIR``, with the spare plan of 1.4 and the pins of the new 1.2 top. The metal-only fix of 1.4 binds nets of its base by the names that synthesis and repair gave them, so it cannot be carried to a new base. ``msa_top_900`` and ``msa_top_900_meco`` sign off this one layout, and ``make grade900-pair-mutants`` runs the pair mutants on the grade's sources.
* The compact top takes the pins of the 1.2 top at its edge lengths, as in 1.5.

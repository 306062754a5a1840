MSA interface
=============

The MSA takes mirror requests from eight pipe lanes (two per packet pipe), samples them per session, cuts each copy to the session's snap length, polices each session's byte budget and enqueues passing copies on four mirror-queue ports. A register port on its own clock configures sessions and budgets and reads the counters. This note gives what is seen at the ports and registers. It is the reference for the testbench and the reference model.

All times are in cycles of ``core_clk`` unless ``reg_clk`` is named. Every field is unsigned.

This note describes releases 1.2 and 1.3. Release 1.2 differs from 1.1 in one register bit: bit 15 of ``BUDGET[s]`` (KEEP), which lets a budget write keep the credit level. Release 1.1 ignores bit 15, so in 1.1 every budget write fills the credit to 16 x B, as a 1.2 write with KEEP = 0 does. Ports, timing and every other register are the same in both.

Release 1.3 is the 1.2 design, KEEP included, timed for ``core_clk`` at 900 MHz (1.111 ns) as a second speed grade beside the 800 MHz grade (1.25 ns). The two grades have the same ports, registers and behaviour, and every count in ``core_clk`` cycles in this note holds at both. Where a length is also given in ns, it is given for each grade.

Ports of msa_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Main clock, 800 MHz or 900 MHz in ``func`` by grade, 100 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - Synchronous reset of the core domain, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - Synchronous reset of the register front end, active low
   * - ``pipe<p>_lane<l>_valid``
     - in
     - 1
     - core_clk
     - Request offered, p = 0..3, l = 0..1
   * - ``pipe<p>_lane<l>_ready``
     - out
     - 1
     - core_clk
     - Lane can take a request (driven from a flop)
   * - ``pipe<p>_lane<l>_data``
     - in
     - 96
     - core_clk
     - Lane request word
   * - ``enq<q>_valid``
     - out
     - 1
     - core_clk
     - Copy offered to mirror queue q = 0..3 (driven from a flop)
   * - ``enq<q>_ready``
     - in
     - 1
     - core_clk
     - Mirror queue takes the copy
   * - ``enq<q>_data``
     - out
     - 64
     - core_clk
     - Enqueued copy word (driven from flops)
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - Register request, held until acknowledged
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg_clk
     - Register word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - One-cycle acknowledgement
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - Read data, valid while ``reg_ack`` is high, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable; 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs; held at 0 in the RTL until the chains are stitched

Ports of msa_slice
------------------

The slice is hardened once and placed four times. Every port but the lanes is registered on both sides of the slice boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Clock
   * - ``core_rst_n``
     - in
     - 1
     - Slice reset from the top's reset register stage, active low
   * - ``lane<l>_valid``, ``lane<l>_ready``, ``lane<l>_data``
     - in, out, in
     - 1, 1, 96
     - Lane l = 0..1, as at the top
   * - ``copy_valid``
     - out
     - 1
     - Copy word valid (flop)
   * - ``copy_data``
     - out
     - 62
     - Copy word (flops)
   * - ``copy_credit``
     - in
     - 1
     - One pulse for each copy that leaves the top's spine FIFO of this slice
   * - ``cfg_req``
     - in
     - 1
     - One-cycle configuration request
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 11
     - [10] region (0 descriptor, 1 lane counter), [9:0] session or counter
   * - ``cfg_wdata``
     - in
     - 64
     - Descriptor to write
   * - ``cfg_ack``
     - out
     - 1
     - One-cycle acknowledgement (flop)
   * - ``cfg_rdata``
     - out
     - 64
     - Read data, valid with ``cfg_ack`` (flops)
   * - ``init_done``
     - out
     - 1
     - High once the slice's memories have been cleared after reset (flop)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan, as at the top

Lane handshake
--------------

A request is transferred on a rising edge of ``core_clk`` at which ``valid`` and ``ready`` are both high. It is taken in the cycle that this edge ends. ``ready`` comes from a flop and does not depend on ``valid`` in the same cycle. The pipe may raise ``valid`` at any time and may drop it or change ``data`` while ``ready`` is low. Each lane has a skid FIFO of ``LANE_FIFO_DEPTH`` entries, which depends on the configuration:

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``LANE_FIFO_DEPTH``
   * - 800 MHz grade, release 1.2
     - 20
   * - 900 MHz grade, releases 1.3 and 1.4
     - 20
   * - Compact derivative of the 800 MHz grade, release 1.5
     - 12

``ready`` is low while the lane's logic is in reset, until init is done, and while the FIFO holds ``LANE_FIFO_DEPTH`` entries. Its flop is loaded with the fill that the FIFO will have after the edge, counting that edge's write and read. It falls at the edge that writes the last free entry in a cycle with no read, and rises at the edge after the first read. A write and a read in the same cycle with one entry free leave it high.

The FIFO therefore never overflows for a pipe that obeys ``ready``, and it holds no spare entry above the point where ``ready`` falls. The last request that it absorbs is the one transferred at the edge at which ``ready`` falls. Counted from that edge, it absorbs requests for 0 cycles, at depth 12 as at depth 20, until a read frees an entry. A request offered while ``ready`` is low is not transferred and stays with the pipe. The depth sets only how many requests a lane holds before ``ready`` falls.

We checked this in simulation with ``scripts/lane_fifo_fill.sh`` (run lane-fifo-fill-01) on the patched sources of the compact derivative (depth 12) and of release 1.2 (depth 20). A single lane FIFO, written in every cycle with no read, dropped ``ready`` at the 12th (20th) transfer with 12 (20) entries, took none of the 10 requests offered while ``ready`` was low, raised ``ready`` in the cycle after a read and returned every transferred word in order. In the bench at 1.25 ns, with a probe bound into every lane FIFO, ``ready`` after init was low in exactly the cycles in which its FIFO was full, in all twelve cases at both depths, and no request was taken while it was low. The fill of each case is given in *MSA integration notes*, Lane back-pressure.

Requests of one lane are handled in lane order. The two lanes of a slice are merged round-robin. When both lanes hold a request, the lane that did not issue last issues next, so the order between the lanes is set by that rule and is otherwise free.

Request word (96 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [95:86]
     - session
   * - [85:72]
     - length in bytes
   * - [71:48]
     - buffer handle
   * - [47:40]
     - source port (not used by the MSA)
   * - [39:32]
     - class and flags (not used by the MSA)
   * - [31:0]
     - timestamp (not used by the MSA)

Sampling and truncation
-----------------------

Each request is looked up in the session descriptor of its session.

* A request of a disabled session (enable = 0) is discarded. Its sampling counter is not changed.
* For an enabled session with sampling interval N and counter C (16 bits, one per session in each slice): if N is 0 or 1, or C >= N - 1, the request is sampled and C is set to 0. Otherwise C is incremented by 1 and the request is discarded. Lowering N in mid-count therefore samples the next request when C already lies at or above the new N - 1.
* A sampled request becomes a copy. With snap length S and request length L, the copy length is S when S is not 0 and L > S, and the copy is marked truncated. Otherwise the copy length is L and truncated is 0.

A descriptor write does not change the sampling counter. After reset all counters are 0.

Copy word between slice and top (62 bits), and at an enqueue port (64 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - source pipe (enqueue ports only, added by the top)
   * - [61:52]
     - session
   * - [51:38]
     - copy length in bytes
   * - [37:14]
     - buffer handle
   * - [13:2]
     - destination from the descriptor; [13:12] of the copy word (descriptor bits [11:10]) select the enqueue port
   * - [1]
     - truncated
   * - [0]
     - lane within the pipe

Byte budget
-----------

Each session has one bank entry in bank session[2:0], word session[9:3]. The entry holds a credit level in bytes (20 bits), a burst limit B and a refill rate R in 16-byte units (16 and 12 bits), and a drop count (16 bits). Operations on one entry are applied one at a time in the bank's order, and each sees the result of every earlier one.

* Copy of length L: if credit >= L the copy passes and credit becomes credit - L. Otherwise the copy is dropped and the drop count rises by 1, saturating at 65,535. A passing copy is enqueued on the port that its destination selects.
* Refill: the bank visits its 128 words in turn in every eighth cycle, so each entry is refilled once every 1,024 cycles. Word 0 is visited in the first cycle after init of the whole block (the banks and all four slices) ends, within a few cycles of lane ``ready`` first rising, and word k in every eighth cycle after it, modulo 128. A visit sets credit to min(credit + 16 x R, 16 x B), with the sum formed in 21 bits.
* Budget write with KEEP = 0: sets B and R and sets credit to 16 x B, with the new B. The drop count is unchanged.
* Budget write with KEEP = 1: sets B and R and sets credit to min(credit, 16 x B), with the new B and the credit that every earlier operation of the entry left. A credit at or below 16 x B is kept; a larger one is cut to 16 x B. The drop count is unchanged. A budget write never raises the credit when KEEP = 1, so a retune of B or R grants no burst.
* Drop count read: returns the drop count and sets it to 0 in the same operation, so no drop is lost or counted twice. A read cut off by ``reg_rst_n`` may clear the counts without returning them. The credit, B and R are unchanged.
* Budget read: returns B and R. The credit and drop count are unchanged.

Only a budget write changes the credit among register operations. A read of ``BUDGET[s]`` or ``DROPS[s]`` carries no write data and keeps the credit whatever its bit 15 would be.

Copies of one session from different pipes meet in one bank and are judged in the order in which they win the bank's round-robin input arbiter. Copies that pass leave through one enqueue port in that order. Copies of different sessions, or of one session whose requests came from different lanes, have no order at the enqueue port beyond this rule.

Refill sweep timing
~~~~~~~~~~~~~~~~~~~

The sweep follows a fixed schedule from the end of init, which the lanes show. Let r be the first cycle after a core reset in which lane ``ready`` is high. All eight lanes rise in that cycle. Word k of every bank is visited in cycle r + 2 + 8 x k, and each visit repeats every 1,024 cycles. The sweep keeps its cycle, so a copy that would reach its bank in a visit cycle waits one cycle and is judged after the refill.

A request taken in cycle h reaches its bank in cycle h + 5, or in cycle h + 6 when h + 5 is a visit cycle, provided that nothing else delays it. That holds when its slice has no earlier request still waiting to issue, takes no other request in cycle h - 1 or h, and holds a copy credit, and when its bank has no register operation pending and no other copy arriving in the same cycle. The copy of such a request is judged after the visit in cycle v when h + 5 >= v, and before it otherwise.

Enqueue handshake
-----------------

A copy is transferred on a rising edge of ``core_clk`` at which ``enq<q>_valid`` and ``enq<q>_ready`` are both high. ``valid`` and ``data`` come from flops, do not depend on ``ready`` in the same cycle, and stay unchanged while ``valid`` is high and ``ready`` is low. Each copy is transferred exactly once. ``valid`` is low from reset until init is done.

Back-pressure on one port is not isolated. Copies for different ports share each bank's output FIFO and the spine FIFOs, so a port that is held not ready stops every bank whose next copy is for it, and then the spine FIFOs and the slices behind those banks. Copies for every port, and then the lanes of every pipe, can wait until that port takes copies again.

Register port
-------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds all four until a ``reg_clk`` cycle in which ``reg_ack`` is high. ``reg_rdata`` is valid in that cycle. ``reg_ack`` is high for exactly one cycle per request. ``reg_req`` high in the cycle after the acknowledgement starts the next request. While the core domain is in reset or init a request waits. The front end keeps at most one request in flight. From the first ``reg_clk`` edge that samples ``reg_rst_n`` low until it is high again, the host holds ``reg_req`` low. An acknowledgement at that first edge completes its request.

Register map (word addresses; every register is 32 bits):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000 + 2 x s
     - DESC_LO[s]
     - RW
     - 0
     - Descriptor bits [31:0] of session s = 0..1023. A write is held in a staging register in the register front end and does not change the descriptor. A read returns bits [31:0] of the committed descriptor of replica 0.
   * - 0x0001 + 2 x s
     - DESC_HI[s]
     - RW
     - 0
     - Descriptor bits [63:32]. A write commits {write data, staging register} to session s in all four slice replicas and is acknowledged once all four replicas have committed. A read returns bits [63:32] of replica 0.
   * - 0x1000 + s
     - BUDGET[s]
     - RW
     - 0
     - [31:16] burst limit B, [15] KEEP (write only, reads 0), [11:0] refill rate R, others 0. A write sets B and R. With KEEP = 0 it fills the credit to 16 x B; with KEEP = 1 it sets the credit to min(credit, 16 x B) with the new B (see Byte budget). A read returns B and R, reads 0 in bit 15 and keeps the credit. Release 1.1 ignores bit 15 and always fills.
   * - 0x2000 + s
     - DROPS[s]
     - RC
     - 0
     - [15:0] drop count of session s, [31:16] 0. A read returns the count and clears it. A write has no effect.
   * - 0x2400 + s, s even
     - DROPS_PAIR[s]
     - RC
     - 0
     - 900 MHz grade from release 1.4 only. [15:0] drop count of session s, [31:16] drop count of session s + 1. A read returns both and clears both, each as a ``DROPS`` read would. A write has no effect. At an odd s the register reads 0 and clears nothing. Earlier releases and the 800 MHz grade read 0 here.
   * - 0x3000 + 16 x p + 8 x l + c
     - LANE_COUNT[p][l][c]
     - RO
     - 0
     - 32-bit wrapping counter of pipe p, lane l. c = 0: requests taken from the lane. c = 1: copies sent (sampled requests of enabled sessions). c = 2: copies truncated. c = 3 to 7 read 0.

Any other address reads 0, and a write to it has no effect. Every request is acknowledged, writes with no effect included.

Descriptor fields: enable [63], sampling interval N [47:32], snap length S [31:18], destination [11:0] with the enqueue port in [11:10]. Other bits are stored and read back but have no effect.

The staging register is one register shared by all sessions, so the host writes the low half of a session and then its high half. The staging register lies in the ``reg_clk`` domain. A core reset between the two halves does not clear it, and the commit carries all 64 bits across.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Descriptor commit against lookups of that session
     - Each replica takes the 64-bit write in one cycle that belongs to configuration, between two issue slots. A request issued after that cycle in its slice uses the new descriptor, and one issued before uses the old. The four replicas commit within two cycles of each other, so across pipes the switch-over point is free within that window. A descriptor is never seen half written.
   * - Budget write or drop read against a copy or refill of the same entry
     - Applied in the bank's order: refill has its own cycle, and in any other cycle a register operation goes ahead of a waiting copy. Each operation sees every earlier one, including B and R just written (a refill right after a budget write uses the new B and R).
   * - Budget write with KEEP = 1 against copies of the same entry
     - Applied in the bank's order, like any register operation, at whatever spacing from the copies (0 cycles and more). A copy judged before the write debits the credit first, and the write then compares what is left with 16 x B. A copy judged after the write sees min(credit, 16 x B). A copy that reaches the bank in the cycle that the write is taken waits one cycle behind it, since a register operation goes ahead of a waiting copy.
   * - Budget write with KEEP = 1 against a refill of the same entry
     - A visit in the cycles before the write's bank cycle raises the credit with the old B and R, and the write then compares the result with the new 16 x B. A visit after it uses the new B and R. A write and a visit never share a cycle, since the visit owns its cycle.
   * - Budget write with KEEP = 1 pending across a core reset
     - A write that the core had not completed when ``core_rst_n`` fell is performed after init, against the entry that init cleared: it sets B and R and leaves the credit at 0, since min(0, 16 x B) = 0. Copies of the session are then dropped until refill visits raise the credit, by 16 x R each, up to 16 x B. A write completed before the reset is cleared by init with the rest of the entry, and may be acknowledged early as described under Resets. A write with KEEP = 0 in the same place fills the credit to 16 x B after init.
   * - Two pipes' copies of one session
     - Judged in bank arbitration order, each against the credit that the previous left.
   * - Two lanes of one slice
     - Round-robin merge; each lane keeps its own order.
   * - Two requests of one session in one slice
     - The second sees the sampling counter that the first left, whatever their spacing.
   * - Lane counter read against traffic
     - Returns the value at one cycle; increments are never lost.

Resets
------

Both resets are synchronous and active low. Each is first passed through a two-flop synchronizer in its own domain. The slices receive ``core_rst_n`` through one further register stage in the top and one in the slice.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n`` alone
     - 16 ``core_clk`` cycles
     - Every ``core_clk`` flop: lane FIFOs, pipelines, copy buffers, spine FIFOs, banks' pipelines and output FIFOs, enqueue registers, lane counters, the core side of the register port. After it ends, an init sequence writes 0 to every SRAM word (all sessions disabled, counters, credits, limits and drop counts 0), which takes 256 cycles for the descriptor replicas. A register request in flight is performed after init and then acknowledged. A request whose operation the core had already completed when the reset began may instead be acknowledged, with its result from before the reset, because its acknowledgement was already crossing. ``reg_ack`` then rises no later than the third ``reg_clk`` edge after ``core_rst_n`` falls. The staging register keeps its value.
   * - ``reg_rst_n`` alone
     - 4 ``reg_clk`` cycles
     - The register front end: request and acknowledge state, and the staging register. The staging register keeps its value until the core has taken or dropped a request that the reset cut off, and is cleared before the first request after the reset is taken. A request cut off by it may or may not take effect in the core and never acknowledges a later request. From the first ``reg_clk`` edge that samples ``reg_rst_n`` low until it is high again, the host holds ``reg_req`` low. An acknowledgement at that first edge completes its request. Core traffic is not disturbed.

No port accepts a transfer while the logic behind it is in reset or init: lane ``ready`` and ``enq<q>_valid`` are low, and ``reg_ack`` stays low apart from the late acknowledgement of a completed request and the acknowledgement at the first edge of a ``reg_rst_n`` reset described above.

The core minimum of 16 cycles covers the two synchronizer stages, the two register stages to the slices, and one cycle in which every flop takes its reset with the clock gates open, with margin for the copy-credit loop, whose four cycles of flight are cleared on both sides. The register minimum of 4 cycles covers the two synchronizer stages and one cycle of reset inside the front end. Every item is a count of cycles of the reset's own clock, so the same minimum lengths hold at 1.111 ns as at 1.25 ns. ``reg_clk`` runs at 10 ns in both grades, and the lengths in ns below are those of ``func``.

.. list-table::
   :header-rows: 1

   * - What the reset must cover
     - Cycles
     - 800 MHz grade
     - 900 MHz grade
   * - ``core_rst_n``: two synchronizer stages
     - 2
     - 2.5 ns
     - 2.2 ns
   * - ``core_rst_n``: register stages in the top and in the slice
     - 2
     - 2.5 ns
     - 2.2 ns
   * - ``core_rst_n``: one cycle of reset in every flop, clock gates open
     - 1
     - 1.25 ns
     - 1.1 ns
   * - ``core_rst_n``: copy-credit loop in flight, cleared on both sides
     - 4
     - 5.0 ns
     - 4.4 ns
   * - ``core_rst_n``: sum of the above
     - 9
     - 11.25 ns
     - 10.0 ns
   * - ``core_rst_n``: minimum length
     - 16
     - 20.0 ns
     - 17.8 ns
   * - ``reg_rst_n``: two synchronizer stages and one cycle in the front end
     - 3
     - 30 ns
     - 30 ns
   * - ``reg_rst_n``: minimum length
     - 4
     - 40 ns
     - 40 ns

The core minimum leaves 7 cycles beyond the sum at both grades.

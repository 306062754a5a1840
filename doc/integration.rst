MSA integration notes
=====================

The MSA is delivered as one hard block, ``msa_top``, which contains the four placed pipe slices. It connects to the four packet pipes on its west and east edges, to the queue manager on its south edge and to the register host on its north edge. These notes give what the chip team needs to drive it. Port lists, the register map and the outcomes where requests meet are in *MSA interface*, and the implementation is in *MSA plan*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 800 MHz (1.25 ns)
     - 100 MHz from the tester
   * - ``reg_clk``
     - 100 MHz (10 ns), asynchronous to ``core_clk``
     - 100 MHz from the same tester clock as ``core_clk``

Both clock pins are on the north edge, ``core_clk`` at its centre. The block's constraints carry 35 ps of setup and 10 ps of hold uncertainty on both clocks. The insertion delay from each clock pin to the registers is in the Liberty views, and the chip's tree should balance ``core_clk`` against it. Both clocks must run while a reset is applied, because both resets are synchronous.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low. Each passes through a two-flop synchronizer in its domain, and the chip may assert and release them without regard to the clock edge. Each must be held low for at least its minimum length with its clock running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - everything on ``core_clk``, after which all SRAM words are cleared by init
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - the register front end only, with the descriptor staging register

Either reset may be applied alone, and at power-up they may be released in either order. A ``reg_rst_n`` alone does not disturb traffic. A request that it cuts off may or may not have taken effect, and the host should repeat it. A descriptor should be restarted from its low half, because the staging register is cleared. A ``core_rst_n`` alone leaves the staging register as it was.

Reset and init sequence
-----------------------

After ``core_rst_n`` rises, the top leaves reset two cycles later and the slices four cycles later. The slices then clear their descriptor replicas and sampling counters, which takes 256 cycles, and the banks clear their entries meanwhile. About 265 ``core_clk`` cycles (330 ns) after ``core_rst_n`` rises, the lanes raise ``ready`` and the register port starts to serve requests. Until then lane ``ready`` and ``enq<q>_valid`` are low.

The host does not have to poll for the end of init. A register request raised during reset or init waits and is performed after init. The first acknowledgement therefore marks the end of init. A request whose operation had already completed when the core reset began may be acknowledged early in the reset with its result from before it.

After a core reset all sessions are disabled and all budgets, counters and drop counts are zero. The host then programs the sessions again.

Register programming
--------------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack``. An access takes about 8 ``reg_clk`` cycles (estimate from two synchronizer crossings each way and at most 16 ``core_clk`` cycles of work). Setting up all 1,024 sessions with three writes each takes about 250 us.

A session is set up in this order:

1. ``BUDGET[s]`` with the burst limit B in bits [31:16] and the refill rate R in bits [11:0]. The write fills the credit to 16 x B bytes.
2. ``DESC_LO[s]`` with the snap length in bits [31:18] (0 for no truncation) and the destination in bits [11:0], whose bits [11:10] select the enqueue port.
3. ``DESC_HI[s]`` with the enable in bit 31 and the sampling interval N in bits [15:0] (0 or 1 samples every request). This write commits the whole descriptor to all four pipes.

The budget goes first, because an enabled session with a zero budget drops every copy. The low and high half of one session must follow each other with no other descriptor write between them, because there is one staging register. A session is disabled by writing both halves again with the enable at 0. Its sampling counter is not changed, and a lowered N takes effect at the next request.

Each entry is refilled once every 1,024 ``core_clk`` cycles (1.28 us), so a rate of R gives R x 100 Mb/s and the burst is 16 x B bytes:

.. list-table::
   :header-rows: 1

   * - Mirror bandwidth and burst
     - R
     - B
   * - 1 Gb/s, 16 KiB
     - 10
     - 1,024
   * - 10 Gb/s, 64 KiB
     - 100
     - 4,096
   * - 100 Gb/s, 1 MiB less 16 bytes
     - 1,000
     - 65,535

``DROPS[s]`` returns the drops of session s since the last read and clears the count in the same operation, and no drop is lost. The count saturates at 65,535. One session can drop at most 0.875 copies per cycle, the capacity of its bank. A count read at least once in 90 us cannot saturate.

``LANE_COUNT[p][l][c]`` are 32-bit wrapping counters. A lane takes at most one request per cycle, and a counter can wrap after 2^32 cycles (5.4 s). The host reads them at least once in 5 s and takes differences modulo 2^32.

Port timing
-----------

Budgets at the top pins, in ``func`` and kept in ``shift``, with the scan ports in ``shift`` only:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
   * - ``pipe<p>_lane<l>_valid``, ``pipe<p>_lane<l>_data``
     - input
     - 625 ps input delay on ``core_clk``
   * - ``pipe<p>_lane<l>_ready``
     - output
     - 625 ps output delay on ``core_clk``
   * - ``enq<q>_valid``, ``enq<q>_data``
     - output
     - 500 ps output delay on ``core_clk``
   * - ``enq<q>_ready``
     - input
     - 500 ps input delay on ``core_clk``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - input
     - 4 ns input delay on ``reg_clk``
   * - ``reg_ack``, ``reg_rdata``
     - output
     - 4 ns output delay on ``reg_clk``
   * - ``scan_in``, ``scan_out`` (``shift``)
     - input, output
     - 1 ns input and output delay, ``scan_out[7]`` on ``reg_clk`` and the others on ``core_clk``

All ports are assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and to drive a load of 5 fF, in both modes. All outputs come from flops. Each input passes one buffer before it reaches a slice or a flop. Note that ``enq<q>_ready`` advances the enqueue port's output register in the same cycle and must be settled within its budget. Lane ``ready`` does not depend on lane ``valid``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - pipes 0 and 1
   * - east
     - pipes 2 and 3
   * - south
     - enqueue ports 0 to 3, west to east
   * - north
     - register port, clocks, resets, scan

Scan
----

The block has full mux-D scan with eight chains, from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` is 1 in shift and must be held at 0 in functional operation. It also forces all clock gates open. Both clocks are driven at 100 MHz from the same tester clock while shifting. Chain 7 ends with the ``reg_clk`` flops behind a lockup latch. The kit's scan flop has only an inverted output, and a chain delivers its input stream delayed by its length and inverted when it holds an odd number of scan flops. The length of each chain follows from the delivered netlist. The resets need not be held during shift.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the merged layout of ``msa_top`` with the four slices
   * - LEF
     - the abstract of ``msa_top``: outline, pins with their layers, routing obstructions on M1 to M7, supply pins on M9
   * - Liberty
     - one file per corner (slow SS at 0.63 V and 100 C, typical TT and fast FF), with each port's timing against its clock
   * - netlist
     - the routed netlists of ``msa_top`` and ``msa_slice``, with scan
   * - SPEF
     - parasitics of both levels, per corner
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes used for sign-off

The Makefile builds all views from a clean checkout. The design is not signed off until the sign-off command passes at both levels, ``msa_slice`` and ``msa_top``, in one run, together with the project's own checks. Until then the open items stand in the sign-off configuration's pending list, and views built from the best routed database carry that status.

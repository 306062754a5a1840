MSA integration notes
=====================

The MSA is delivered as one hard block, ``msa_top``, which contains four placed copies of the pipe slice ``msa_slice``. It connects to the four packet pipes on its west and east edges, to the queue manager on its south edge and to the register host on its north edge. These notes give what the chip team needs to place and drive it. Port lists, the register map and the outcomes where requests meet are in *MSA interface*, and the implementation is in *MSA plan*.

The block comes in two speed grades, with ``core_clk`` at 800 MHz (1.25 ns) and at 900 MHz (1.111 ns) in ``func``. Both have the same ports, registers and cycle timing, but for ``DROPS_PAIR[s]``, which only the 900 MHz grade has, from release 1.4, and everything counted in ``core_clk`` cycles keeps its count at both.

Release 1.2, the 800 MHz grade, is signed off: in the clean rebuild of run release-04 the sign-off command passes ``msa_slice``, the rebuilt 1.1 top ``msa_top`` and the 1.2 top ``msa_top_eco``, and every project check passes. Release 1.2 adds the KEEP bit of ``BUDGET[s]`` (see Register programming) as an ECO on the routed 1.1 top. Its top holds 38,856 cells of its own, 685 more than 1.1, and no 1.1 cell moved. The ports, pins, pin order, outline, clock tree, power grid and budgets are those of 1.1, which the sign-off command's frozen check confirms. The hand-off views of 1.2 are written from the ECO'd top.

The figures come from those two runs unless the text names another source, such as a report of the hand-off. Each figure is given once. A figure marked *(estimate)* rests on the typical corner alone, or on the single Liberty view of the memories (``fakeram_256x64`` in the slices and ``fakeregfile_128x64`` in the banks have one view for every corner, which the constraints derate by 10% each way).

Release 1.3 is the 900 MHz grade. It is the 1.2 design, KEEP included, closed at 1.111 ns at SS on the same trimmed cell list without SLVT, with its own sign-off levels ``msa_slice_900`` and ``msa_top_900``. It keeps the outline, pins, pin order, layers, supply pins and bump sites of 1.2, so it drops into the same place in the chip, which the sign-off command's frozen check confirms against the routed 1.2 top. In the clean rebuild of run release-05 both levels pass sign-off and every project check passes on the grade. Figures from runs release-03 and release-04 are of the 800 MHz grade, and those of the 900 MHz grade are from release-05. Release 1.4 rebuilds the 900 MHz grade with spare cells and adds ``DROPS_PAIR`` to its routed top as a metal-only fix; where a figure of the grade changed, release-07 (the fixed top, which the hand-off of 1.4 and 1.5 shipped) is given beside release-05.

Release 1.4 rebuilds the 900 MHz grade with islands of spare cells in its base layers and adds ``DROPS_PAIR[s]`` to its routed top as a metal-only fix built from those spares, sign-off level ``msa_top_900_meco``. The fix adds, removes, moves and resizes no cell, and keeps the ports, pins, pin order, outline, clock tree and base layers of the 1.4 base, so the grade still drops into the place of 1.2. In the clean rebuild of run release-07 the sign-off command passes all six levels, also with ``--release``, and every project check passes on both grades, the project's crosstalk bound (flat setup at SS with coupling doubled) of the fixed top at +9.4 ps. The first fix of 1.4 (run release-06) missed that bound by 142.4 ps; the fix of release-07 takes the pair flag with the command (run meco-03). The 900 MHz hand-off of 1.4 and 1.5 was the fixed top of release-07, and from 1.6 it is the top laid out from the sources with ``DROPS_PAIR``.

Release 1.5 adds the compact derivative of the 800 MHz grade, levels ``msa_slice_compact`` and ``msa_top_compact``: the 1.2 design with 12-entry lane FIFOs, in a die of 236.736 x 196.560 um (46,532.8 um²) with the ports, pin edges and pin order of the 1.2 top. Its register map, clocks, modes, port budgets and cycle timing are those of the 800 MHz grade of 1.2, without ``DROPS_PAIR``. Its figures are from run compact-03, and its release run is release-08 (commit 0635b65).

Release 1.6 mends the register front end of every top, so that a ``DESC_HI`` write cut off by ``reg_rst_n`` commits either nothing or the 64 bits that the host wrote (*MSA interface*, Resets). Every top is laid out again, and the slices are those of 1.5. The 800 MHz top keeps the outline and every signal pin of the shipped 1.2 top, which ``make check-pins`` confirms, and the 900 MHz top and the compact top take their pins from it as before. The 900 MHz top is laid out from the sources with ``DROPS_PAIR`` and is signed off as ``msa_top_900`` and as ``msa_top_900_meco``, the level that the hand-off of 1.4 shipped. Its register map is unchanged. Its figures are from run release-09 (see *Release notes*).

Outline and pins
----------------

The block is a rectangle of 247.104 x 205.200 um (50,706 um²) with its origin at the south-west corner. The four slices of 82.944 x 95.040 um sit 2 x 2, slices 0 (north) and 1 in the west column and slices 2 (north) and 3 in the east column. Slices 2 and 3 are mirrored about the y axis. The spine between the columns holds the eight bank register files.

Signal pins lie on all four edges. Positions count from the south end of the west and east edges and from the west end of the north and south edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span, um
     - Order
   * - west
     - M4
     - 392
     - 4.140 to 201.036
     - pipe 1 lane 1, pipe 1 lane 0, pipe 0 lane 1, pipe 0 lane 0, from the south
   * - east
     - M4
     - 392
     - 4.140 to 201.036
     - pipe 3 lane 1, pipe 3 lane 0, pipe 2 lane 1, pipe 2 lane 0, from the south
   * - south
     - M5
     - 264
     - 105.324 to 146.412
     - the four enqueue ports interleaved, with every ``enq<q>_valid`` and ``enq<q>_ready`` in the east 4 um
   * - north
     - M5
     - 104
     - 93.516 to 146.124
     - ``scan_in`` at the west end, then the register port interleaved with ``reg_clk`` (115.884), ``scan_out``, ``core_clk`` (123.564), ``scan_en`` and ``reg_rst_n``, and ``core_rst_n`` at the east end

Each lane takes one unbroken run of 98 pins, its ``ready`` and ``valid`` side by side inside the run. The data bits of a lane, and the bits of the north and south interfaces, are not in bit order, because the pin placer ordered them by their wiring within each edge's region. The least pin pitch is 0.096 um on every edge. The pin list of the hand-off gives every pin with its layer, edge and position.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact top is 236.736 x 196.560 um (46,532.8 um², 1.20:1). Its slices of 77.328 x 90.720 um sit 2 x 2 as in 1.2, at x = 6.912 um in the west column and 152.496 um in the east column, with the 10.8 um channel between the north and south slice of each column. Every pin keeps its 1.2 edge, layer and shape, and its place scaled by the ratio of the edge lengths, so the order along each edge is that of 1.2:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span, um
   * - west
     - M4
     - 392
     - 3.948 to 192.636
   * - east
     - M4
     - 392
     - 3.948 to 192.636
   * - south
     - M5
     - 264
     - 100.908 to 140.652
   * - north
     - M5
     - 104
     - 89.580 to 139.980, with ``reg_clk`` at 111.036 and ``core_clk`` at 118.380

The least pin pitch is 0.096 um on every edge. The M9 supply straps keep the 1.2 pitch and offset from the west edge: 39 VDD and 40 VSS straps over 2.151 to 194.409 um, of which the first of each rail, at the west core edge, is 0.9 um wide and the rest 1.8 um. The IR analysis assumed 40 VDD and 40 VSS bumps on a checkerboard of 23.67 x 24.57 um, each feeding every M9 strap of its rail under its 16 um pad, so bumps of one rail are at most 47.3 um apart in x and 49.1 um in y. The static drop was 0.516% in the slice and 1.572% at the top (11.0 mV on VSS at bank 1), within the shares of 0.6% and 1.9%.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use in the block
   * - M1
     - cell rails and the cells' own pins
   * - M2
     - cell rails and signal wires
   * - M3 to M7
     - signal and clock wires (clock on M4 to M7), supply straps on M5 to M7
   * - M4, M5
     - also the signal pins (M4 west and east, M5 north and south)
   * - M8, M9
     - supply mesh only, with the supply pins on M9
   * - Pad
     - not used

No signal is routed above M7. The abstract obstructs M1 to M9 over the whole outline, so the parent routes nothing across the block. The parent reaches the block only at its signal pins and feeds the supplies from the bump layer onto the M9 supply pins.

Power grid
----------

At the block edge the grid has:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Strap width, um
     - Pitch of each rail, um
     - Notes
   * - M7
     - vertical
     - 0.544
     - 10.8
     - over the spine and the strips. Over each slice, two straps of each rail lie within 1.8 um of the slice's centre line, with straps every 10.8 um elsewhere, and join its M6 supply pins.
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - VDD and VSS alternate, 1.1 um apart. Over each slice, a pair lies over each pair of its M6 supply pins.
   * - M9
     - vertical
     - 1.8
     - 6.0
     - VDD and VSS alternate, 1.2 um apart, over the full height (2.151 to 203.049 um). These 41 VDD and 40 VSS straps are the block's supply pins. The first VDD strap starts at x = 2.096 um and the first VSS strap at x = 6.066 um.

The IR analysis assumed VDD and VSS bumps alternating on a checkerboard of 24.71 x 22.80 um over the whole die, 45 for each rail, so that bumps of one rail are at most 49.4 um apart in x and 45.6 um in y. Each bump feeds every M9 strap of its rail under its 16 um pad. The drops below hold only for bumps at least as dense.

The static drop is held to 2.5% of the supply on each rail, shared between the slice and the top because the two drops add on the way from a bump to a slice cell:

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the supply
     - Measured drop, worst rail, 800 MHz grade
     - Run
   * - slice
     - 0.6%
     - 0.50%, 3.5 mV at TT (estimate)
     - release-04
   * - top
     - 1.9%
     - 1.10%, 7.7 mV at TT (estimate)
     - release-04

Each drop is taken at the workload's power at TT, with 3.0 mW added to each 256x64 SRAM and 2.0 mW to each 128x64 register file over its Liberty power. The power figures are in the power report of the hand-off. The 900 MHz grade is held to the same shares, with the memory power scaled with the clock to 3.375 mW and 2.25 mW. Its drops were 0.565% (3.96 mV) in the slice and 1.22% (8.56 mV) at the top, each on its worst rail (release-05), and 0.565% (3.96 mV) and 1.224% (8.57 mV) with the spares and the fix of release 1.4 (release-06 and release-07).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``, 800 MHz grade
     - ``func``, 900 MHz grade
     - ``shift``, both grades
   * - ``core_clk``
     - 800 MHz (1.25 ns)
     - 900 MHz (1.111 ns)
     - 100 MHz from the tester
   * - ``reg_clk``
     - 100 MHz (10 ns), asynchronous to ``core_clk``
     - 100 MHz (10 ns), asynchronous to ``core_clk``
     - 100 MHz from the same tester clock as ``core_clk``

``core_clk`` runs down the spine from its pin and reaches the four slice clock pins through an H, and the top's own registers through a tree tapped from the trunk. ``reg_clk`` has a small tree of its own in the register front end. The insertion delay from each clock pin to the register clock pins was measured on the final netlists of the top and the four slices with their extracted parasitics, as run release-03 wrote them, with the sign-off derates removed (hand-off clock report). They are figures of the 800 MHz grade:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Clock pins
     - Min, ps
     - Mean, ps
     - Max, ps
   * - ``core_clk``
     - SS
     - 7,889 flops of the top
     - 369.7
     - 402.4
     - 426.8
   * - ``core_clk``
     - SS
     - 11,452 flops of the slices
     - 398.1
     - 417.0
     - 446.9
   * - ``core_clk``
     - SS
     - 32 memory clock pins (estimate)
     - 417.0
     - 436.7
     - 457.9
   * - ``core_clk``
     - FF
     - 7,889 flops of the top
     - 201.3
     - 219.9
     - 237.1
   * - ``core_clk``
     - FF
     - 11,452 flops of the slices
     - 213.1
     - 225.1
     - 239.2
   * - ``core_clk``
     - FF
     - 32 memory clock pins (estimate)
     - 225.1
     - 235.4
     - 248.6
   * - ``reg_clk``
     - SS
     - 138 flops of the register front end
     - 73.8
     - 78.9
     - 84.2
   * - ``reg_clk``
     - FF
     - 138 flops of the register front end
     - 38.4
     - 41.1
     - 44.0

Min is the least early arrival over the registers of a row, mean the mean of each register's early and late arrival, and max the largest late arrival. The late arrivals of ``core_clk`` at all flops of the hierarchy spread over 54.4 ps at SS and 28.4 ps at FF. The project's skew check, which counts the 5% derates as well, finds 66.0 ps at SS and 41.6 ps at FF over all 19,373 clock pins of ``core_clk`` in runs release-03 and release-04, against the limit of 100 ps. The ECO of release 1.2 keeps the clock tree, and the hand-off clock report of release-04 reads every group within 1 ps of release-03's, so the table above stands for 1.2. The 900 MHz grade has a tree of its own. Its hand-off clock report (release-05) reads ``core_clk`` at all flops of the hierarchy from 392.4 to 440.7 ps (mean 413.7 ps) at SS and from 208.3 to 234.5 ps (mean 220.8 ps) at FF, and ``reg_clk`` at the front end's 138 flops from 78.5 to 87.7 ps (mean 83.1 ps) at SS. The skew check finds 54.9 ps at SS and 27.1 ps at FF. In release 1.4 the spare flops are sinks of the tree: the hand-off clock report of the fixed top (release-07) reads ``core_clk`` at all flops from 389.8 to 447.7 ps (mean 415.2 ps) at SS and from 209.3 to 243.2 ps (mean 225.0 ps) at FF, and ``reg_clk`` from 77.4 to 86.9 ps (mean 82.2 ps) at SS, and the skew check finds 68.3 ps at SS and 37.6 ps at FF.

The Liberty views carry the insertion delay as clock tree path arcs of each clock pin. The parent must provide at the pins:

.. list-table::
   :header-rows: 1

   * - Item
     - ``core_clk``
     - ``reg_clk``
   * - Period
     - 1.25 ns (800 MHz grade) or 1.111 ns (900 MHz grade) in ``func``, 10 ns in ``shift``
     - 10 ns in both modes and both grades
   * - Waveform
     - rising edge at 0, 50% duty cycle
     - rising edge at 0, 50% duty cycle
   * - Drive assumed in sign-off
     - ``BUFx2_ASAP7_75t_R``
     - ``BUFx2_ASAP7_75t_R``
   * - Pin capacitance, SS view of the 800 MHz grade
     - 10.9 fF
     - 2.7 fF
   * - Jitter and skew that the block's own paths allow for
     - 35 ps setup, 10 ps hold, both grades
     - 35 ps setup, 10 ps hold, both grades
   * - Relation to the other clock
     - asynchronous in ``func``, from the same tester clock in ``shift``
     - asynchronous in ``func``, from the same tester clock in ``shift``

The chip's tree should balance ``core_clk`` at the pin against the block's insertion delay, so that the block's registers and those of the pipes and the queue manager see the same edge. Both clocks must run while a reset is applied, because both resets are synchronous.

Port timing
-----------

Every budget is an external delay counted from the mean arrival of its clock at the top's own registers, not from the clock edge at the pin. For the 800 MHz grade, sign-off measures that mean arrival as 407.9 ps at SS, 286.7 ps at TT and 218.3 ps at FF for ``core_clk``, and as 82.9 ps, 58.2 ps and 44.1 ps for ``reg_clk`` (release-04; 1.1 read 407.2, 286.2 and 217.8 ps for ``core_clk``). For the 900 MHz grade it is 418.5 ps, 292.2 ps and 220.8 ps for ``core_clk`` and 83.3 ps, 58.4 ps and 44.2 ps for ``reg_clk`` (release-05), and with the spares and the fix of release 1.4 426.3 ps, 301.7 ps and 230.6 ps for ``core_clk`` and 82.4 ps, 57.8 ps and 43.8 ps for ``reg_clk`` (release-07). An input with a budget of 625 ps must therefore be stable at its pin 407.9 + 625 = 1,033 ps after the ``core_clk`` edge at the pin at SS. The 900 MHz grade follows the same rule with its own budgets and mean arrival. An output with a budget of 500 ps is settled at its pin 500 ps before the next mean arrival, which leaves those 500 ps to the parent. Every minimum delay is 0, so an input may change from the mean arrival on and an output changes no earlier than the mean arrival. The hand-off constraints name the register that stands for the mean arrival of each clock, within 0.2 ps of the mean at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - ``func``, 800 MHz grade
     - ``func``, 900 MHz grade
     - ``shift``, 800 MHz grade
     - ``shift``, 900 MHz grade
   * - ``pipe<p>_lane<l>_valid``, ``pipe<p>_lane<l>_data``
     - input
     - ``core_clk``
     - 625 ps
     - 555.5 ps
     - 625 ps
     - 555.5 ps
   * - ``pipe<p>_lane<l>_ready``
     - output
     - ``core_clk``
     - 625 ps
     - 555.5 ps
     - 625 ps
     - 555.5 ps
   * - ``enq<q>_valid``, ``enq<q>_data``
     - output
     - ``core_clk``
     - 500 ps
     - 444.4 ps
     - 500 ps
     - 444.4 ps
   * - ``enq<q>_ready``
     - input
     - ``core_clk``
     - 500 ps
     - 444.4 ps
     - 500 ps
     - 444.4 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - input
     - ``reg_clk``
     - 4 ns
     - 4 ns
     - 4 ns
     - 4 ns
   * - ``reg_ack``, ``reg_rdata``
     - output
     - ``reg_clk``
     - 4 ns
     - 4 ns
     - 4 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - input, output
     - ``core_clk``, ``scan_out[7]`` on ``reg_clk``
     - 625 ps
     - 555.5 ps
     - 1 ns
     - 1 ns
   * - ``core_rst_n``, ``reg_rst_n``
     - input
     - none
     - at most 1.25 ns from the pin to the first synchronizer stage
     - at most 1.111 ns from the pin to the first synchronizer stage
     - as in ``func`` of the grade
     - as in ``func`` of the grade

The lane budgets are half the ``core_clk`` period and the enqueue budgets 40% of it in both grades. In ``shift`` every port but the scan ports keeps the budget of its grade's ``func``, and the scan ports have 1 ns at both grades. Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and every output to drive 5 fF, in both modes. The Liberty views are written without the driving cell, so the parent's own drivers and loads count in its timing. All outputs come from flops. Each input passes one buffer before it reaches a slice or a flop. Note that ``enq<q>_ready`` advances the enqueue port's output register in the same cycle and must be settled within its budget. Lane ``ready`` does not depend on lane ``valid``. In ``func`` nothing samples the scan ports, and their budget only keeps the chain ends timed.

Lane back-pressure
~~~~~~~~~~~~~~~~~~

Each lane ends in a skid FIFO of 20 entries in the 800 MHz grade of release 1.2 and in the 900 MHz grade, and of 12 entries in the compact derivative of release 1.5. Lane ``ready`` falls at the edge that writes the last free entry and rises in the cycle after the first request leaves the FIFO, so it gives no early warning (*MSA interface*, Lane handshake). Counted from the edge at which ``ready`` falls, the FIFO absorbs requests for 0 cycles, at 12 entries as at 20.

The pipe must therefore judge each transfer by the ``ready`` of the same cycle, within the 625 ps that the output budget leaves to the parent at 1.25 ns (555.5 ps at 900 MHz). A pipe that acts on ``ready`` a cycle or more late has no spare entry to rely on. It must keep each request until it has seen ``valid`` and ``ready`` high together, because a request offered while ``ready`` is low is not taken. At 12 entries ``ready`` falls sooner under the same load, but the rule does not change.

We ran the bench at 1.25 ns on the patched sources of the compact derivative and of release 1.2 with ``scripts/lane_fifo_fill.sh``, which binds a probe into every lane FIFO (run lane-fifo-fill-01). Every case passed at both depths, and nine of the twelve fill a lane FIFO. In every case ``ready`` was low after init only in cycles in which its FIFO was full, and no request was taken while it was low. The 900 MHz grade has the sources of release 1.2 and was not run on its own.

.. list-table::
   :header-rows: 1

   * - Bench case
     - Most entries, depth 12
     - Lanes full, depth 12
     - Most entries, depth 20
     - Lanes full, depth 20
   * - ``workload``
     - 12
     - 8 of 8
     - 20
     - 8 of 8
   * - ``latency``
     - 1
     - 0 of 8
     - 1
     - 0 of 8
   * - ``enq_ready``
     - 12
     - 8 of 8
     - 20
     - 8 of 8
   * - ``registers``
     - 12
     - 8 of 8
     - 20
     - 8 of 8
   * - ``sampling``
     - 12
     - 8 of 8
     - 20
     - 8 of 8
   * - ``core_reset``
     - 12
     - 8 of 8
     - 20
     - 8 of 8
   * - ``reg_reset``
     - 12
     - 8 of 8
     - 20
     - 8 of 8
   * - ``both_reset``
     - 12
     - 8 of 8
     - 20
     - 8 of 8
   * - ``bank``
     - 12
     - 8 of 8
     - 20
     - 8 of 8
   * - ``budget``
     - 12
     - 5 of 8
     - 20
     - 1 of 8
   * - ``reset_clear``
     - 1
     - 0 of 8
     - 1
     - 0 of 8
   * - ``sweep``
     - 1
     - 0 of 8
     - 1
     - 0 of 8

The bench's pipes obey ``ready`` in the same cycle, so a late pipe was not simulated. One that took a refused request for transferred would lose it, as the ready timing above shows.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low. Each passes through a two-flop synchronizer in its own domain, so the parent may assert and release them without regard to the clock edge. Either reset may be applied alone, and at power-up they may be released in either order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - Seen at the ports when applied alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles, 20 ns at 800 MHz and 17.8 ns at 900 MHz
     - everything on ``core_clk``, after which init clears every SRAM word
     - Lane ``ready`` and ``enq<q>_valid`` are low from the reset until init is done. ``reg_ack`` stays low, except that a request whose operation had already completed may be acknowledged with its result from before the reset, no later than the third ``reg_clk`` edge after ``core_rst_n`` falls. A request raised meanwhile waits and is performed after init. The descriptor staging register keeps its value.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, 40 ns at both grades
     - the register front end, with the descriptor staging register once the core has taken or dropped a request that the reset cut off
     - From the first ``reg_clk`` edge that samples ``reg_rst_n`` low until it is high again, the host holds ``reg_req`` low. An acknowledgement at that first edge completes its request, and ``reg_ack`` stays low after it. A request cut off by the reset may or may not take effect and never acknowledges a later request, so the host repeats it and restarts a descriptor from its low half. The lanes and the enqueue ports carry on undisturbed.

Each minimum length counts with the reset's own clock running, and the lengths in ns are those of ``func``. What each length covers is given in cycles and in ns for both grades under Resets in *MSA interface*. A ``core_rst_n`` pulse of at least 20 ns in ``func`` serves both grades.

Reset and init sequence
-----------------------

After ``core_rst_n`` rises, the top leaves reset two cycles later and the slices four cycles later. The slices then clear their descriptor replicas and sampling counters, which takes 256 cycles, and the banks clear their entries meanwhile. When ``core_rst_n`` rises in cycle n, lane ``ready`` is first high in cycle n + 260 (325 ns later at 800 MHz, 289 ns at 900 MHz), and the register port starts to serve requests.

The host does not have to poll for the end of init. A register request raised during reset or init waits and is performed after init. The first acknowledgement after the reset's early one, if any, therefore marks the end of init.

After a core reset all sessions are disabled and all budgets, counters and drop counts are zero. The host then programs the sessions again.

Register programming
--------------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack``. With the next request one ``reg_clk`` cycle after each acknowledgement, an access takes 6 or 7 ``reg_clk`` cycles (60 to 70 ns), depending on the operation and on the phase of ``reg_clk`` against ``core_clk``. Setting up all 1,024 sessions with three writes each takes about 185 to 215 us.

A session is set up in this order:

1. ``BUDGET[s]`` with the burst limit B in bits [31:16], KEEP (bit 15) at 0 and the refill rate R in bits [11:0]. The write fills the credit to 16 x B bytes.
2. ``DESC_LO[s]`` with the snap length in bits [31:18] (0 for no truncation) and the destination in bits [11:0], whose bits [11:10] select the enqueue port.
3. ``DESC_HI[s]`` with the enable in bit 31 and the sampling interval N in bits [15:0] (0 or 1 samples every request). This write commits the whole descriptor to all four pipes.

The budget goes first, because an enabled session with a zero budget drops every copy. The low and high half of one session must follow each other with no other descriptor write between them, because there is one staging register. A session is disabled by writing both halves again with the enable at 0. Its sampling counter is not changed, and a lowered N takes effect at the next request.

Each visit adds 16 x R bytes, or 128 x R bits, to the credit, and each entry is visited once every 1,024 ``core_clk`` cycles. That is 1.28 us at 800 MHz and 1.138 us at 900 MHz, so one unit of R gives 128 bits / 1.28 us = 100 Mb/s at 800 MHz and 128 bits / 1.138 us = 112.5 Mb/s at 900 MHz (exactly 128 x 900 MHz / 1,024). The burst is 16 x B bytes at both grades.

.. list-table::
   :header-rows: 1

   * - Mirror bandwidth and burst
     - B
     - R, 800 MHz
     - R for the exact rate, 900 MHz
     - R, 900 MHz
     - Rate set at 900 MHz
     - Error at 900 MHz
   * - 100 Mb/s, 16 KiB
     - 1,024
     - 1
     - 0.889
     - 1
     - 112.5 Mb/s
     - +12.5%
   * - 1 Gb/s, 16 KiB
     - 1,024
     - 10
     - 8.89
     - 9
     - 1.0125 Gb/s
     - +1.25%
   * - 10 Gb/s, 64 KiB
     - 4,096
     - 100
     - 88.9
     - 89
     - 10.0125 Gb/s
     - +0.125%
   * - 100 Gb/s, 1 MiB less 16 bytes
     - 65,535
     - 1,000
     - 888.9
     - 889
     - 100.0125 Gb/s
     - +0.0125%

At 800 MHz every rate of the table is set exactly. At 900 MHz R is the nearest integer to rate / 112.5 Mb/s, and the smallest nonzero rate is 112.5 Mb/s (R = 1), so 100 Mb/s can no longer be set. B and the burst do not change with the grade.

A session that carries traffic is retuned by a write of ``BUDGET[s]`` with KEEP at 1. It sets the new B and R and keeps the credit, cut to the new 16 x B where it is larger, so a retune grants no burst. A write with KEEP at 0 fills the credit as at set-up. KEEP reads 0. Release 1.1 ignores bit 15 and fills the credit on every write, so software that retunes must know which release it drives.

``DROPS[s]`` returns the drops of session s since the last read and clears the count in the same operation, and no drop is lost. A read cut off by ``reg_rst_n`` may clear the counts without returning them. The count saturates at 65,535. One session can drop at most 0.875 copies per cycle, the capacity of its bank, because every eighth cycle of the bank belongs to the sweep. A count can therefore reach 65,535 after 65,535 / 0.875 = 74,897 cycles, and the host reads each count at least once every 72,000 cycles:

.. list-table::
   :header-rows: 1

   * - Grade
     - Saturation at full drop rate, 74,897 cycles
     - Read interval, 72,000 cycles
   * - 800 MHz
     - 93.6 us
     - 90 us
   * - 900 MHz
     - 83.2 us
     - 80 us

A sweep of 1,024 ``DROPS[s]`` reads takes at most 7,168 ``reg_clk`` cycles (71.7 us), which fits the interval at both grades. Release 1.4 of the 900 MHz grade adds ``DROPS_PAIR[s]`` (*MSA interface*, Register map), which reads and clears the counts of sessions s and s + 1 in one access, so 512 accesses sweep all counts. In the bench, whose host starts the next request one ``reg_clk`` cycle after each acknowledgement, a pair read took 5.0 ``reg_clk`` cycles from request to acknowledgement and 6.0 cycles (60 ns at 10 ns) from one request to the next, and the sweep of all 512 pairs took 27,625 ``core_clk`` cycles, 30.7 us at 1.111 ns. The 72,000-cycle interval (80 us) then leaves the host 49.3 us, about 96 ns per access, for its own work between accesses. A pair read under full drop load on both sessions returns each count within the bounds of a ``DROPS`` read, and no drop is lost or counted twice. A pair read cut off by ``reg_rst_n`` may clear both counts without returning them.

.. list-table::
   :header-rows: 1

   * - Release and grade
     - Drop-count poll
   * - 1.1 to 1.4, 800 MHz
     - 1,024 ``DROPS[s]`` reads
   * - 1.3, 900 MHz
     - 1,024 ``DROPS[s]`` reads
   * - 1.4, 900 MHz
     - 512 ``DROPS_PAIR[s]`` reads

A host that drives a release or grade without the register reads 0 at the pair addresses and clears nothing, so its counts saturate unseen. Software must know which release and grade it drives.

``LANE_COUNT[p][l][c]`` are 32-bit wrapping counters. A lane takes at most one request per cycle, and a counter can wrap after 2^32 cycles (5.4 s at 800 MHz, 4.8 s at 900 MHz). The host reads them at least once every 4 x 10^9 cycles (5 s at 800 MHz, 4.4 s at 900 MHz) and takes differences modulo 2^32.

Scan
----

The block has full mux-D scan with eight chains, from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` is 1 in ``shift`` and must be held at 0 in functional operation. It also forces every clock gate open. ``scan_en`` is constant in each mode and is not timed, so it must settle before the first clock edge after it changes. Both clocks are driven at 100 MHz from the same tester clock while shifting, at either grade, and the scan ports then have the 1 ns budgets of the port timing table. The resets need not be held during shift.

Every chain runs from its ``scan_in`` pin through slices 0, 1, 3 and 2 and then through the top's own flops to its ``scan_out`` pin. The lengths below are traced on the final netlists by the project's scan shift check:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops in each slice
     - Flops of the top
     - Scan flops in all
     - Output
   * - 0
     - 358
     - 1,003
     - 2,435
     - inverted
   * - 1
     - 358
     - 1,004
     - 2,436
     - not inverted
   * - 2
     - 358
     - 1,003
     - 2,435
     - inverted
   * - 3
     - 358
     - 1,004
     - 2,436
     - not inverted
   * - 4
     - 357
     - 1,003
     - 2,431
     - inverted
   * - 5
     - 358
     - 1,003
     - 2,435
     - inverted
   * - 6
     - 358
     - 1,004
     - 2,436
     - not inverted
   * - 7
     - 358
     - 865 on ``core_clk``, then 138 on ``reg_clk``
     - 2,435
     - inverted

The kit's scan flop has only an inverted output, so a chain delivers its input stream delayed by its length and inverted when it holds an odd number of scan flops. Chain 7 ends with the 138 ``reg_clk`` flops of the register front end. They sit behind a lockup latch (``scan_lockup_latch``, a ``DLLx2_ASAP7_75t_SRAM`` after repair, on ``core_clk``), which is transparent while ``core_clk`` is low and holds the last ``core_clk`` flop's bit for half a cycle. The latch adds no shift cycle. No chain ends on the first stage of a synchronizer.

Hand-off views
--------------

``make handoff`` writes the views of each grade into ``build/handoff/grade800`` and ``build/handoff/grade900``, and those of the compact derivative into ``build/handoff/compact``, and in each the views of each level into its own folder, ``msa_top`` and ``msa_slice``, from the final routed databases and from what the sign-off runs wrote for them. It never reruns the layout. Its inputs check stops the hand-off when a layout, view or constraint file differs from the one that the sign-off run read, so a level that was rebuilt after its run cannot be shipped. The layout is not signed off until both runs pass, and the views carry the status given at the top of these notes. Both grades have the same views, under the same names. The 800 MHz grade's top is the ECO'd 1.2 top, and the 900 MHz grade's and the compact derivative's tops are their tops as laid out, each with the views, constraints and reports of its own sign-off run.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Target
   * - routed database
     - ``LEVEL.odb``, ``LEVEL.def``
     - ``handoff-layout``
   * - GDS
     - ``LEVEL.gds``. The top's GDS holds the four routed slices, and the GDS report confirms that its slice cell equals the slice's own GDS. The memories have no layout in the kit and stay empty cells, which the chip's own memory layout must fill.
     - ``handoff-layout``
   * - pin list
     - ``msa_top_pins.txt``, every pin of the top with its layer, edge and position, and the supply straps
     - ``handoff-layout``
   * - LEF
     - ``LEVEL.lef``, the abstract with its pins, obstructions over the whole outline (M1 to M9 at the top, M1 to M6 in the slice) and supply pins (M9 at the top, M6 in the slice)
     - ``views-slice`` for the slice, ``handoff-abstracts`` for the top
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``, written from the routed layout with its parasitics, one corner in each session, from constraints without the driving cell. The slice's views are those that the top was built and signed off with.
     - ``views-slice`` for the slice, ``handoff-abstracts`` for the top
   * - netlist
     - ``LEVEL.v`` and ``LEVEL.pg.v`` with supply pins, as sign-off wrote them
     - ``handoff-netlists``
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``, as sign-off extracted them
     - ``handoff-netlists``
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, each in one file, with the clocks propagated and the budgets counted from a named register. A second timer session must find every port's slack as the source constraints give it.
     - ``handoff-constraints``
   * - cell list
     - ``cells.txt`` in each grade's folder, the trimmed cell list of the kit
     - ``handoff-reports``
   * - reports
     - in each grade's ``reports`` folder: the inputs check, the GDS merge, the SLVT count of every netlist, the constraints check, the clock insertion delays, the power report with the idle and full-load power and the figures of the sign-off power checks, and the build time of each view
     - ``handoff-reports``, ``handoff``
   * - manifest
     - ``SHA256SUMS`` in each grade's folder, written last
     - ``handoff``

``LEVEL`` is ``msa_top`` or ``msa_slice``. The slice's Liberty and LEF are written before the top's layout, and ``handoff-abstracts`` copies them. The power report takes the idle and full-load power from ``make check-power-ratio``, which simulates the whole workload on the final netlists, and the hand-off fails while that report is missing. ``make check-handoff-cases`` runs each check of the hand-off on a bad input, where it must fail.

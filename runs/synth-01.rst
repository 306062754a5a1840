First synthesis
===============

Both levels were synthesized from the RTL at commit fe8f2ed against the SS
Liberty of the trimmed cell list, with the func constraints, 35 ps of setup
uncertainty and a late derate raised to 10% for synthesis alone. Registers
keep their RTL names and polarity, and the instantiated clock gates stay. The
slice was also built at LANE_FIFO_DEPTH 12 and 16 for the count, with the
parameter given to synthesis only. At the top the four slices are black boxes.

Counts
------

Standard cells exclude the macros and black boxes. Synthesis leaves nearly all
buffering to placement, so the counts with and without buffers differ by the
eight port buffers that it places itself. Every flop has only an inverted
output in this library, which is why the inverter count follows the flop count.

.. list-table::
   :header-rows: 1

   * - Level
     - Depth
     - Cells
     - Without buffers
     - Flops
     - Clock gates
     - Cell area (um2)
     - Macro area (um2)
   * - msa_slice
     - 12
     - 8,194
     - 8,186
     - 2,089
     - 3
     - 1,176.6
     - 3,302.3
   * - msa_slice
     - 16
     - 9,740
     - 9,732
     - 2,475
     - 3
     - 1,386.7
     - 3,302.3
   * - msa_slice
     - 20
     - 11,119
     - 11,111
     - 2,863
     - 3
     - 1,590.4
     - 3,302.3
   * - msa_top (own cells)
     -
     - 29,940
     - 29,932
     - 8,027
     - 57
     - 4,374.3
     - 2,201.5

Each lane FIFO entry adds about 365 cells to the slice (96 flops for the two
lanes and their read multiplexers). No netlist holds an SLVT cell.

Lane FIFO depth
---------------

The slice count must also carry what later steps add. We estimate these per
slice at depth 20:

* port buffers, one on each port bit but the clock: 421
* hold buffers on the macro inputs, five on each of the 456 data, address and
  enable pins of the four SRAMs and two register files: 2,280
* hold buffers between flops, about one per 3.6 flops as seen on other ASAP7
  blocks: 800
* scan, which swaps each flop for a scan flop one for one and adds no cell in
  the slice: 0

That gives about 14,600 cells at depth 20, 13,100 at 16 and 11,500 at 12. The
first slice placement counted 13,918 cells with the port and macro hold
buffers in place (see the slice placement record), which agrees with the
first two items. Depth 20, the largest allowed, comes nearest the planned
24,000 cells and still falls about 9,400 short, so the planned slice size
should be corrected to the measured one.

The same allowances at the top (1,150 port buffers, 3,200 hold buffers on the
eight bank register files and 2,230 between flops) bring it to about 36,500
cells of its own against the 16,000 planned, and the whole design to about
95,000 cells.

Timing
------

Synthesis judges its netlist by an estimate that includes the buffers that
placement will add, and by that estimate both levels meet 1,250 ps. Timing
the bare netlist with ideal clocks, and with wide nets still unbuffered,
shows small misses on the same paths:

.. list-table::
   :header-rows: 1

   * - Level
     - Startpoint
     - Endpoint
     - Slack with estimated buffers (ps)
     - Slack of the bare netlist (ps)
     - TNS (ps)
   * - msa_slice
     - g_lane[0].u_fifo.out_valid
     - u_lookup.g_desc[3].u_sram.u_macro/addr_in[4]
     - +5.5
     - -37.1
     - -262.3
   * - msa_top
     - g_bank[1].u_bank.dec_forward[0]
     - g_bank[1].u_bank.res_entry[78]
     - +2.2
     - -7.3
     - -15.4

In the slice the worst path runs from a lane FIFO head through the round-robin
merge into the descriptor SRAM address, where one select net drives 48 pins
and the 20-entry read multiplexer sits in front (the bare-netlist worst path
starts at g_lane[1].u_fifo.read_ptr[2]). At the top it is the one-cycle loop
of the debit engine, as planned. Both placements that followed met setup
(see runs.csv).

Equivalence
-----------

The first slice proof returned no answer (exit 2) after 180 s. The reference
writes an x where the lane FIFO read index can pass entry 19, since 20 is not
a power of two, and the check required the netlist to agree with every value
of that x. A second attempt with the reset named ran for 30 minutes without an
answer and was stopped. The job now lets an x of the reference take any value
whenever the reference findings name one, and the slice is proved equal in
3 s (exit 0). The top is proved equal in 5 s with both clocks named and the
guard against new pulses on clocks and resets turned off. A copy of the slice
netlist with one AND gate turned into an OR is refused (exit 1).

What was not checked
--------------------

* Hold is not timed by synthesis, and the shift constraints were not used in
  it.
* The early sign-off passed sdc, constrained and exceptions on both netlists
  only with port entries for shift and for the scan ports added to a scratch
  copy of each configuration. The committed configurations do not have them
  yet.
* The top's equivalence does not look for glitches on clocks or resets, and
  the slices are compared at their pins only.
* The allowances for hold buffers between flops and for port buffers are
  estimates, not counts.

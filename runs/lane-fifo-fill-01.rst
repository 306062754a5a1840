Lane FIFO fill and ready timing at depth 12 and 20
==================================================

``scripts/lane_fifo_fill.sh`` (``make check-lane-fifo-fill`` for a grade's
sources) times lane ``ready`` against the fill on one FIFO of the sources'
depth, and runs the bench's twelve cases at 1.25 ns with a probe bound into
every lane FIFO (``tests/lane_fifo_fill``). It fails a case whose ``ready``
is low while its FIFO has room, or high while it is full, and fails the run
if no case fills a FIFO. We ran it on the derivative's sources
(``build/compact/eco/src``, depth 12) and on a copy of the 1.2 sources
(the RTL with ``eco/rtl.patch`` and ``eco/tb.patch``, depth 20).

Ready timing
------------

In ``msa_slice_lane_fifo`` the ready flop is loaded with ``accept`` and the
inverse of ``full_next``, the FIFO being full after the edge, counting that
edge's write and read, and goes to the lane's ``ready`` port with no flop
between. So ``ready`` falls at the edge that writes the last free entry in a
cycle with no read, and rises at the edge after the first read. A single
FIFO written in every cycle with no read dropped ``ready`` at the 12th
(20th) transfer with 12 (20) entries, took none of the 10 requests offered
while ``ready`` was low, raised it in the cycle after a read and returned
every word in order. From the edge at which ``ready`` falls, the FIFO takes
requests for 0 cycles, at either depth.

Bench cases
-----------

==============  =====================  =====================
case            depth 12: most, full   depth 20: most, full
==============  =====================  =====================
workload        12, 8 of 8 lanes       20, 8 of 8
latency         1, 0                   1, 0
enq_ready       12, 8 of 8             20, 8 of 8
registers       12, 8 of 8             20, 8 of 8
sampling        12, 8 of 8             20, 8 of 8
core_reset      12, 8 of 8             20, 8 of 8
reg_reset       12, 8 of 8             20, 8 of 8
both_reset      12, 8 of 8             20, 8 of 8
bank            12, 8 of 8             20, 8 of 8
budget          12, 5 of 8             20, 1 of 8
reset_clear     1, 0                   1, 0
sweep           1, 0                   1, 0
==============  =====================  =====================

Every case passed at both depths, and in every case ``ready`` after init was
low exactly in the cycles in which its FIFO was full.

Bad inputs
----------

- The depth-20 sources with only ``latency``, ``reset_clear`` and ``sweep``
  gave ``FAIL no test fills a lane FIFO of depth 20`` and exit 1.
- Copies of the FIFO whose ``ready`` lags by a cycle, or falls one entry
  early, both failed the ready timing check.
- The derivative with the early ``ready`` still gave BENCH PASS in every
  bench case; only the probe failed it (243,582 cycles of ``workload`` where
  ``ready`` did not match the fill). The locked bench alone does not catch a
  FIFO that refuses requests while it has room, which is listed as open.

Not run: the 900 MHz grade on its own (it has the 1.2 sources), and a pipe
that reacts to ``ready`` late, since the bench's pipes obey it in the same
cycle. The bench build with the probe takes about 17 minutes.

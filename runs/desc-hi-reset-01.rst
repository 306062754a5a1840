DESC_HI cut off by reg_rst_n at the end of a core init
=====================================================

A ``DESC_HI`` write raised while the core is in init waits in the register
core's idle state, because the core's clock gate opens for the request only
once init is done. If ``reg_rst_n`` then reached the front end in the core
cycle before the core left idle, the front end cleared the staging register
on that ``reg_clk`` edge while the synchronized request, two stages behind,
still showed high. The core took ``low_q = 0`` with the command and
committed {write data, 0} to all four replicas, a low half that the host
never wrote.

The mend keeps the staging word from the front end's reset until the idle
synchronizer, which the reset holds at busy, reads the core idle again. By
then the request level has been low for at least a ``reg_clk`` period, so
the core has taken the request with its launched low half or dropped it.

The case
--------

``eco/desc_hi_reset_tb.patch`` adds ``desc_hi_reg_reset`` to the bench on
the 1.2 sources. Each point writes ``DESC_LO[172]`` = 0x4b247413, resets
the core for 16 cycles, raises ``DESC_HI[172]`` = 0x3e766f6c during init,
and drives ``reg_rst_n`` low for 4 ``reg_clk`` cycles, with ``reg_req``
dropped, at a falling ``core_clk`` edge from 32 cycles before to 8 after the
end of init (``core_rst_n`` rise + 260). ``reg_clk`` runs locked at eight
core cycles, and its phase (0 to 7) sets the core cycle after the reset in
which it rises. That gives 8 x 41 = 328 points. Each point reads both halves
back and must find (0, 0) or the 64 bits written. The case fails unless
both outcomes occur. In the lines below, ``-`` is cut off (unchanged),
``+`` is taken and ``!`` is a low half of 0 under the written high half.

Front end before the mend (``make desc-hi-reset-bad``, which runs the case
with ``tests/cases/eco/msa_reg_front_staging_reset.sv`` in place of the
front end), 1.25 ns::

  reg_clk phase 5, resets 32 before to 8 after the end of init: -----------------++++++++++++++++++++++++
  reg_clk phase 6, resets 32 before to 8 after the end of init: ----------!!!!!!!!+++++++++++++++++++++++
  reg_clk phase 7, resets 32 before to 8 after the end of init: -----------++++++++++++++++++++++++++++++
  MISS phase 6, reset 238 cycles after core_rst_n rose: descriptor 172 reads 3e766f6c00000000
  DESC_HI cut off at 108 points, taken at 212, neither at 8
  BENCH FAIL desc_hi_reg_reset: 8 misses

The eight misses are the eight core cycles of one ``reg_clk`` period, resets
238 to 245 cycles after ``core_rst_n`` rose. The same eight points fail at
1.111 ns on the 900 MHz sources with ``DROPS_PAIR`` and at 1.25 ns on the
compact sources (``make grade900-desc-hi-reset-bad``,
``make compact-desc-hi-reset-bad``).

With the mend, on each grade's patched sources in the four-state simulator
(``make desc-hi-reset``, ``make grade900-desc-hi-reset``,
``make compact-desc-hi-reset``)::

  reg_clk phase 6, resets 32 before to 8 after the end of init: ----------+++++++++++++++++++++++++++++++
  DESC_HI cut off at 108 points, taken at 220, neither at 0
  BENCH PASS

at 1.25 ns (800 MHz and compact sources) and at 1.111 ns (900 MHz
sources). The other phases give the same lines as before the mend. The
bench cases ``reg_reset``, ``both_reset`` and ``registers`` gave logs equal
to those without the patch. The case is not in the sign-off bench lists,
whose twelve runs are the most that the sign-off command takes (as a
thirteenth run it failed the design check: ``bench/runs: 13 runs (at most
12)``). A case takes about 209 us of simulated time at
1.25 ns and a second or two of wall time.

Not checked
-----------

- The bench reads descriptors from replica 0 only and has no view of the
  other three, so the case takes them as equal to replica 0. Every session
  in the case is disabled, so traffic cannot show them either.
- ``reg_clk`` is locked to a quarter core period after a core edge, so only
  whole-cycle phases are swept. A reset edge inside the setup and hold
  window of the core's capture flops is not simulated. The mend keeps the
  word unchanged until at least a ``reg_clk`` period after the request
  level falls, and the core can take the request only within about three
  core cycles of that fall, so the staging word has no such window left.
- At 1.111 ns the locked ``reg_clk`` runs at 8.9 ns, not 10 ns.

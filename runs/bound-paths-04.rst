Setup paths at the crosstalk bound, release 1.2
===============================================

The 900 MHz grade runs core_clk at 1.111 ns instead of 1.25 ns, so every
path timed on core_clk alone has 139 ps less. The check that binds is the
crosstalk bound of ``make check-crosstalk``, which times the top with its four
slices flat on sign-off's parasitics, with every coupling capacitance doubled
at SS and setup alone judged there. Release 1.2 passes it by 17.4 ps in func
(run release-04). To see where the grade has to win time back, we listed
every setup endpoint of the released design that is under 160 ps at the
bound, sorted the endpoints into classes and split the worst path of each
into cell, wire and coupling delay.

Run
---

``make bound-paths`` runs three flat sessions with the path list of the flat
timing script turned on (``FLAT_PATHS_BELOW``), then joins the lists with
``scripts/bound_paths.py``::

  make -j2 BUILD=$RELEASE TOP_FINAL=$RELEASE/signoff/msa_top_eco \
    SLICE_FINAL=$RELEASE/signoff/msa_slice CHECKS=$OUT BOUND_RUN=release-04 bound-paths

``$RELEASE`` is the build folder of release-04, the clean rebuild of commit
e734857 described in the run record *Release 1.2: clean rebuild and sign-off
of three levels*. Every input came from it: the final netlists and SS
parasitics of the ECO'd top and of the slice, and the kit's SS Liberty list.
The top's func and shift constraints of the working tree equal those of the
release.

========  =========  ============  ===========  ==========
session   coupling   listed        worst setup  wall time
========  =========  ============  ===========  ==========
func SS   x2, bound  below 160 ps  +17.4 ps     2 min 25 s
func SS   x1, plain  below 400 ps  +111.0 ps    2 min 14 s
shift SS  x2, bound  below 160 ps  +788.5 ps    1 min 59 s
========  =========  ============  ===========  ==========

The two func sessions ran side by side and shift followed, 4 min 14 s in all,
with at most 1.8 GB resident per session. The setup and hold reports of all
three sessions are byte for byte those of the release's own crosstalk and
flat timing runs, so the path list changes nothing in the check. From the
session logs::

  flat timing: func SS, 3365 setup endpoints below 160 ps in .../func_SS_x2/paths.tsv
  flat timing: func SS, 14627 setup endpoints below 400 ps in .../func_SS_x1/paths.tsv
  flat timing: shift SS, 0 setup endpoints below 160 ps in .../shift_SS_x2/paths.tsv

Shift has no endpoint under 160 ps, so everything below is func at SS.

The full list, one row per endpoint, is in ``runs/bound-paths-04.csv``.
Each row gives the worst path to its endpoint. Cell delay is the sum of the
arcs through instances, clock to output included, and wire delay the sum of
the net arcs. The launch clock's arrival and an input's external delay are in
neither. The coupling delay of an endpoint is its slack in the plain session
less its slack at the bound, so it also holds whatever the doubled coupling
does to the launch and capture clocks.

Classes
-------

The script takes the classes in this order on the start and end pins, and the
first that matches wins.

=============  ==============================================================
class          start and end
=============  ==============================================================
slice lookup   ends in a slice's lookup stage (``u_slice*/u_lookup``) and
               starts in the same slice
debit loop     ends in a bank's ``res_entry`` or ``res_passed``, whatever
               starts it
crossbars      runs between two of slice copy buffer, spine FIFO, bank and
               enqueue port, or from a bank into its own output FIFO
               (``fifo_entry``, ``fifo_valid``, ``room``) or read-stage copy
               (``rd_payload``, ``rd_word``)
memory access  starts or ends at an SRAM or register file macro pin
ports          starts at an input port or ends at an output port
other          the rest
=============  ==============================================================

The last crossbar case covers paths that leave a bank and return to it. The
enqueue ports' pop steers the bank's output FIFO, and the bank's own spine
arbiter steers its read-stage copy, so the long paths to those registers pass
through the crossbar. The slice lookup class also holds the issue stage's
address into the descriptor SRAMs and the counter read into ``s2_count``. The
debit loop class holds the budget writes from the register core
(``write_q``, ``wdata_q``, ``headroom_q``), which enter the loop's select.

Results
-------

The worst path of each class, in ps. The last column counts the endpoints
whose slack at the bound is less than what the 900 MHz grade takes from them
(see below).

=============  =========  ========  =======  ======  =====  ========  ========
class          endpoints  bound     nominal  cell    wire   coupling  short at
                                                                      1.111 ns
=============  =========  ========  =======  ======  =====  ========  ========
slice lookup   212        +28.6     +209.5   1086.3  44.2   180.9     136
debit loop     176        +17.4     +225.4   1079.6  24.3   208.0     131
crossbars      673        +36.2     +206.3   1022.8  45.4   170.1     320
memory access  13         +137.9    +160.2   944.5   9.5    22.3      1
ports          1759       +105.1    +155.9   340.8   22.2   50.8      0
other          532        +27.6     +273.1   1039.6  97.5   245.5     339
all            3365       +17.4                                       927
=============  =========  ========  =======  ======  =====  ========  ========

=============  ====================================  ===============================================
class          start of the worst path               end
=============  ====================================  ===============================================
slice lookup   ``u_slice0/u_lookup.sram_read_q[1]``  ``u_slice0/u_lookup.s2_interval_minus_one[15]``
debit loop     ``g_bank[6].u_bank.dec_forward[0]``   ``g_bank[6].u_bank.res_entry[61]``
crossbars      ``g_bank[0].u_bank.res_payload[13]``  ``g_enqueue[2].u_port.enq_data[62]``
memory access  ``g_bank[7].u_bank.u_rf.u_macro``     ``g_bank[7].u_bank.dec_entry[15]``
ports          ``pipe2_lane0_data[66]``              ``u_slice2/g_lane[0].u_fifo.entry[4][18]``
other          ``u_core_reset.u_sync.rst_n_out``     ``g_enqueue[1].u_port.skid_valid``
=============  ====================================  ===============================================

The lookup path is the same in all four slices and ends at the lookup ends
that crosstalk-01 reported. The worst of the other class is the
synchronized core reset reaching the enqueue ports, which also loses the most
to coupling (245.5 ps). Most port endpoints are lane data into the slices'
lane FIFOs, whose budget is mostly outside the chip.

Ten worst endpoints, in ps. Registers are named without their cell suffix and
pin.

====  ===============================================  ====================================  ============  =====  =======  ======  ====  ========
rank  end                                              start                                 class         bound  nominal  cell    wire  coupling
====  ===============================================  ====================================  ============  =====  =======  ======  ====  ========
1     ``g_bank[6].u_bank.res_entry[61]``               ``g_bank[6].u_bank.dec_forward[0]``   debit loop    17.4   225.4    1079.6  24.3  208.0
2     ``g_bank[6].u_bank.res_entry[77]``               ``g_bank[6].u_bank.dec_entry[66]``    debit loop    23.8   116.6    1122.7  5.5   92.8
3     ``g_enqueue[1].u_port.skid_valid``               ``u_core_reset.u_sync.rst_n_out``     other         27.6   273.1    1039.6  97.5  245.5
4     ``g_bank[6].u_bank.res_entry[78]``               ``u_reg_core.write_q``                debit loop    28.0   121.8    1089.4  27.8  93.8
5     ``u_slice0/u_lookup.s2_interval_minus_one[15]``  ``u_slice0/u_lookup.sram_read_q[1]``  slice lookup  28.6   209.5    1086.3  44.2  180.9
6     ``u_slice1/u_lookup.s2_interval_minus_one[15]``  ``u_slice1/u_lookup.sram_read_q[1]``  slice lookup  28.6   209.5    1086.3  44.2  180.9
7     ``u_slice2/u_lookup.s2_interval_minus_one[15]``  ``u_slice2/u_lookup.sram_read_q[1]``  slice lookup  28.6   209.5    1086.3  44.2  180.9
8     ``u_slice3/u_lookup.s2_interval_minus_one[15]``  ``u_slice3/u_lookup.sram_read_q[1]``  slice lookup  28.6   209.5    1086.3  44.2  180.9
9     ``g_enqueue[1].u_port.out_valid``                ``u_core_reset.u_sync.rst_n_out``     other         29.7   269.7    1050.3  90.8  240.0
10    ``g_bank[6].u_bank.res_entry[65]``               ``g_bank[6].u_bank.dec_entry[61]``    debit loop    34.5   146.6    1100.8  16.9  112.1
====  ===============================================  ====================================  ============  =====  =======  ======  ====  ========

Coupling shows up in the cells far more than in the wires, because the
doubled coupling capacitance is load on the drivers. For the 2,505 endpoints
whose worst path starts at the same register in both sessions, the coupling
delay averages 64.1 ps. Their data paths grow by 63.8 ps (57.1 ps in cells
and 6.7 ps in wires), and the launch and capture clocks each arrive about
33 ps later, which nearly cancels. The other 860 endpoints have another worst
path in the plain session. For them the figure is still the endpoint's loss,
and the bound's worst path itself loses at least that much. The worst
endpoint is one of them. At the bound its path starts at the forward select
``dec_forward[0]``, in the plain session at ``dec_entry[61]``.

At 1.111 ns
-----------

On the same layout a core_clk path keeps its arrival, uncertainty and
derates, and its required time comes 139 ps earlier, so its slack at
1.111 ns is the slack above less 139 ps. The crossings held to one period by
set_max_delay lose the same. The grade's top constraints scale the port
budgets with the period (lane inputs 625 ps to 555.5 ps, enqueue ports
500 ps to 444.4 ps), so a lane path loses 69.5 ps and an enqueue port path
83.4 ps. On the released layout that gives:

- 927 endpoints below zero at the bound, the worst at -121.6 ps
  (``res_entry[61]``). The debit loop needs 121.6 ps, the reset to the
  enqueue ports 111.4 ps, the slice lookup 110.4 ps and the crossbars
  102.8 ps. The one memory access endpoint falls short by 1.1 ps.
- No port endpoint below zero, the worst at +35.6 ps.
- In plain flat timing only 9 endpoints fall below zero, all ``res_entry``
  bits of the debit loop, the worst at -28.0 ps.

The bound, not plain timing, therefore sets the work for the grade. On the
worst paths of the lookup, the debit loop, the crossbars and the reset,
coupling costs 170 to 245 ps, more than the 139 ps that the period takes, so
less coupling on those nets is worth as much as shorter logic.

Not checked
-----------

- Only the worst path of each endpoint is split. A second path to the same
  endpoint within the margin is not listed.
- Hold was not listed, and the FF sessions of the bound were not run.
- The figures at 1.111 ns are the 1.25 ns slacks moved by the period and the
  port budgets. No session timed the release with the grade's constraints,
  and the grade's own layout will differ.
- As in the bound itself, glitch noise and timing windows are not analysed.
- The classes come from the start and end names alone. They were checked by
  reading the start and end pairs of each class, not path by path.
- The kit's Liberty lists name the kit's files relative to the checkout that
  built them. The target reads them from the release's kit instead of this
  checkout's build, and the two sets of SS files are byte for byte equal.

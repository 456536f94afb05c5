Bench at commit b7c90be
=======================

All twelve runs were built and run in the simulator from the committed
sources (about 17 s of simulation in all).

.. code-block:: text

   workload:   FIGURE tx_dwords_per_kcycle 16000 BENCH PASS
   latency24g: FIGURE rx_to_tx_cycles 38 BENCH PASS
   rotation, oob, errors, lanes, trace, cfg, resets, xbar: BENCH PASS
   offsets:    MISMATCH offsets cycle 6607: lane 15 transmit
   ready:      MISMATCH ready cycle 5833: lane 14 transmit

The two failing runs differ on lanes 12 to 15, which run at 22.5 Gbaud, and
in the count of inserted dwords. The receive RTL still times a 128b/150b
dword as max(t_k + 5, e_(k-1) + 1), while the specification was tightened to
t_k + 4 to bring the latency to 36 cycles; the latency of 38 cycles is the
same cause. The runs stay failing and are listed as open.

Bench at commit b77faf6 (B2)
============================

The receive side now gives a 128b/150b dword in max(t_k + 4, e_(k-1) + 1),
as the specification says. All twelve runs pass:

.. code-block:: text

   workload:   FIGURE tx_dwords_per_kcycle 16000 BENCH PASS
   latency24g: FIGURE rx_to_tx_cycles 38 BENCH PASS
   the other ten runs: BENCH PASS

The worst dword of ``latency24g`` took 38 cycles: 4 to ``xbar_rx_word``, 2
through the crossbar and the input register, 16 in the buffer and window,
7 behind a forced insertion, 3 in the queue and 6 through the packer and
output register. The fill was 14 when it passed. That run's far end sent an
ALIGN packet only every 2,400 dwords, less than the fill bound asks for, and
the band of 8 to 11 kept the fill above the set point, so insertions followed
each other before a deletion could undo them. A receive side one cycle
shorter and a packer threshold of 48 bits were tried in copies of the RTL:
the first gave the same 38 and the second ran the queue dry.

Bench at the 6-to-9 band (B3, commit 4b6db57)
=============================================

With the fill band of 6 to 9 at 22.5 Gbaud, the old ``latency24g`` far end
still gave 38 on one lane in a trial run, recorded under B4 below. The run's
far end now keeps the fill bound's density (an ALIGN packet every 1,000
dwords, 100 ppm fast) except for one gap of 2,200 dwords, which makes ``DUE``
force an insertion in each measured lane, and the run fails when a lane sees
none. A copy of the bench without
the gap failed on that check in all four measured lanes, as it should.

.. code-block:: text

   workload:   FIGURE tx_dwords_per_kcycle 16000 BENCH PASS
   latency24g: FIGURE rx_to_tx_cycles 30 BENCH PASS
   the other ten runs: BENCH PASS

The worst dword now arrives while the fill is still at 10 and 11 after the
lanes start.

Bench B4: received primitives with errors, rate codes 5 to 7 (RTL at commit 9716537)
=====================================================================================

The specification left two behaviours open, and the RTL and the model had
taken different sides on the first. The RTL counts ``RX_ALIGN`` and
``RX_NOTIFY`` from the code groups in either disparity, so a primitive with a
disparity error is counted, while the model counted no dword with a code
error. The RTL also takes a ``MAX_RATE`` or ``FORCE_RATE_VALUE`` of 5 to 7 as
4. No run sent such a primitive or wrote such a code to an enabled lane, so
neither was seen. "Events" and the lane registers of the interface
specification now state the RTL's behaviour, and the model follows it. The
``errors`` run puts disparity errors and invalid codes into ALIGNs and
NOTIFYs and invalid headers into control packets, the ``oob`` run sets
``MAX_RATE`` 4 to 7 in its step-down rounds, and the ``ready`` run starts two
22.5 Gbaud lanes with ``FORCE_RATE_VALUE`` 5 and 7.

Each new check was run once against a copy of the model with its rule
broken, and failed:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - model copy
     - run
     - result
   * - ALIGN and NOTIFY counted only without a code error
     - errors
     - BENCH FAIL, 30 lines, the first ``EVENT lane 0 event 4 counted 536,
       expected 534 to 534`` and ``event 5 counted 249, expected 245 to 245``
   * - ``MAX_RATE`` 5 to 7 used as written
     - oob
     - BENCH FAIL, ``lane 2 phy_rate 4, expected 5``
   * - ``FORCE_RATE_VALUE`` 5 to 7 used as written
     - ready
     - BENCH FAIL, ``lane 14 phy_rate 4, expected 5``

Both levels were then run with
``signoff run signoff/NAME.toml --only design,bench,coverage,mutants``:

.. code-block:: text

   rtmr_quad: PASS design 14 of 14, bench 15 of 15, coverage 6 of 6, mutants 2 of 2
              lines 897 of 897, branches 465 of 465
              mutants 30 of 30, control 19 of 20 (survivor 101)
   rtmr_core: PASS design 14 of 14, bench 16 of 16, coverage 8 of 8, mutants 2 of 2
              lines 1,276 of 1,276, branches 647 of 647
              mutants 30 of 30 (2 more proved equivalent), control 20 of 20
   both:      bench_tx_dwords_per_kcycle 16000, bench_rx_to_tx_cycles 30
              rtl_simulation_s 11.5 (rtmr_quad), 10.4 (rtmr_core)

The partition's control survivor 101 (``buffer_write`` inverted as the
enable of ``last_dword`` in lane 3) still stands. A copy of the bench that
compares the class field of every SRAM write (bits 40 to 47, ``tpos``
included) with the model's ``classify`` on all 16 lanes passed all twelve
runs on the RTL, with about 130,000 checked writes in ``rotation`` and
260,000 in ``offsets``. With the mutant applied by hand to a copy of
``tx_elastic`` (in every lane) it failed both runs, the first line being
``lane 0 buffer write class 01000001 differs from the model``, because
back-to-back triple primitives were then written with ``tpos`` 1, 1, 1. Its
probe reads the SRAM write port through ``dut``, which the design check
refuses in a bench (``bench/inside``), so the check was not kept and the
survivor is open.

Latency with a sparse far end at the 6-to-9 band
------------------------------------------------

The far end of B2, one ALIGN packet in every 2,400 dwords, was run again
against the RTL at commit 9716537 in a scratch copy of the bench. The
conditions were those of B2: lanes 0, 5, 10 and 15 measured at 22.5 Gbaud,
their sinks at 225 requests in 440 cycles, far ends 100 ppm fast (2,250,225
words in 4,400,000 cycles) with 3% other primitives, the first packet 40 +
8 *l* dwords in, and 9,000 cycles of traffic. The copy took the density from
a plusarg, and each density was run with seeds 1 to 3, which gave the same
worst figure.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - ALIGN packet every
     - worst dword
     - lanes above 36 cycles (seed 1)
   * - 2,400 dwords
     - 38 cycles
     - lane 10, fill 15 when it left
   * - 2,040 dwords
     - 38 cycles
     - lanes 5 and 15, fill 16 and 15
   * - 1,500 dwords
     - 30 cycles
     - none
   * - 1,000 dwords
     - 30 cycles
     - none

At 2,400 dwords, and also at 2,040, which the SAS clock skew management rule
allows, forced insertions follow each other while the fill stands above the
band, as in B2. The committed ``latency24g`` run keeps the fill bound's
density but for one gap and gives 30. The interface specification now states
the density that the bound of 36 cycles assumes ("Latency"). Not run: SATA
and 8b/10b rates at a sparse far end, which the latency requirement does not
cover.

Bench B5: class bits checked at the register file models (RTL at commit 9716537)
=================================================================================

Survivor 101 of the partition's control draw inverts ``buffer_write`` as the
enable of ``last_dword`` in ``tx_elastic`` (line 162). The register then
loads in the cycles without a write instead, so back-to-back triple
primitives are stored with ``tpos`` 1, 1, 1 rather than 1, 2, 3. Rev A reads
``tpos`` nowhere, so only the SRAM contents differ, and the probe of B4 read
the SRAM write port through ``dut``, which the bench may not do.

We now take the writes from the project's model of the register file. At
time 0 each instance enrolls its path (``%m``) in ``sim/sram_watch_pkg.sv``,
and every write is reported there with its address and the stored word. The
model stores exactly what it stored before. The bench turns the reports on,
maps each instance to its lane by ``u_quad_N`` and ``u_lane_N`` in the path,
and in the cycle after a write requires some open hypothesis of that lane to
have just written the same entry at the same address: the dword, ``ctl``,
the packet start and the class bits 40 to 47, which come from the model's
``classify`` of the word at its transmit input. A run fails at its end when a
lane's model buffered words and no write of that lane was reported. The
package is listed before the model wherever the model is compiled: the
``[[macro]]`` model list of the four sign-off configurations, the unit
benches, and the scan shift and four-state checks.

Writes checked per run, counted in a copy of the bench that prints the total
at its end:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - buffer writes checked
   * - rotation
     - 132,418
   * - offsets
     - 263,881
   * - xbar
     - 123,463
   * - workload, latency24g, lanes, ready, resets
     - 39,670, 19,520, 23,586, 27,714, 12,621
   * - oob, errors, trace, cfg
     - none, since no transmit lane is fed

Each failure path was tried once:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - copy
     - run
     - result
   * - ``tx_elastic`` with mutant 101 in every lane
     - rotation
     - BENCH FAIL, 1,139 mismatches, the first ``lane 0 buffer write
       01223344bc at 1, class bits 01000001, expected word 01223344bc class
       bits 10000001``
   * - the same
     - offsets
     - BENCH FAIL, 8,567 mismatches
   * - register file model without the report
     - workload
     - BENCH FAIL, ``lane 0 buffered words, but no write of its register
       file was reported``, and the same for the other 15 lanes
   * - four-state check with the old model list (no package)
     - own
     - FOUR_STATE FAIL, the simulator stops on the unknown package

Sign-off, ``signoff run signoff/rtmr_quad.toml --only design,bench,mutants``
and ``--only gatesim``, and ``signoff run signoff/rtmr_core.toml --only
design,bench,gatesim``. The partition's netlists name the register files
``\u_u_lane_N.u_tx.u_sram.u_macro``, which the lane lookup reads as well:

.. code-block:: text

   rtmr_quad: PASS design 14 of 14, bench 15 of 15, mutants 2 of 2
              mutants 30 of 30, control 20 of 20
              101,control,caught,test=rotation,"rtl/quad/tx_elastic.sv:162: ..."
   rtmr_quad: PASS gatesim 24 of 24
   rtmr_core: PASS design 14 of 14, bench 16 of 16, gatesim 24 of 24
   both:      bench_tx_dwords_per_kcycle 16000, bench_rx_to_tx_cycles 30

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - B4
     - B5
   * - ``rtmr_quad`` control mutants
     - 19 of 20 (101 survives)
     - 20 of 20
   * - ``rtmr_quad`` mutants, all
     - 30 of 30
     - 30 of 30
   * - ``rtl_simulation_s``, ``rtmr_quad`` and ``rtmr_core``
     - 11.5 and 10.4
     - 14.2 and 12.3

The simulation times come from runs that shared the machine with other work,
so their rise is not all the check's. The scan shift of both levels on the
netlists of ``6_final`` and the four-state check passed with the new model
lists. ``make unit`` passed five of its six benches. ``tx_lane_tb`` fails with
four ``packet deletion without HIGH`` errors in its ``packets`` case, with the
committed model too, because it still asks for a fill above 11 before a packet
deletion where the 6-to-9 band sets ``HIGH`` above 9. The rev B partition's
bench (``signoff/rtmr_quad_eco.toml --only bench``, every run with ``+eco=1``)
passed 15 of 15. Not run here: coverage, and the other checks of the two ECO
configurations.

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

Bench B6: stream check and 22.5 Gbaud directed runs (RTL of release 1.0)
=========================================================================

The bench now checks every 22.5 Gbaud transmit lane on the line itself,
without the model's packer or decision. It joins the 40-bit answers of a lane
into one bit stream, cuts it into 150-bit packets from the first answer that
is not all zeros after the lane's ``phy_rate`` comes to 4 (a reset, an enable
or a change of rate), and fails on an all-zero answer after that, an invalid
header, FEC bits other than zero, or a packet that is neither the next
packet, some perhaps left out, of the far end feeding the selected receive
lane (as the far end's generator sent it, dwords and header type) nor four
equal ALIGNs under a control header. A select written under traffic adds the
new source, and the old one is dropped once a packet of the new one is seen.
The check runs only while the lane's sink keeps the request rule of
22.5 Gbaud (225 requests in 440 cycles, each in its slot's cycle or the next).
It also measures the longest run of dwords between clock skew dwords.

Two new sink modes keep that rule: random deferrals, and the densest
bunching, in which a slot is put off whenever that lets the next request
follow it, so that requests come in pairs and in threes around two slots one
cycle apart. A third mode plays a pattern from a file under ``tests/cases``
(``+requests=FILE``), which the sink checks against the rule before it plays
it. ``tests/cases/requests_pairs_r14.txt`` holds one period with requests in
*d* - 1, *d*, *d* + 2 and *d* + 3 at every pair of slots one cycle apart.

The run list that splits ``+test`` at ``+`` moved from the rev B patch into
the base bench, and the seven new runs were joined to existing lines:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - run
     - set-up
     - plusarg line (rev A, rev B adds ``+eco=1`` and its own run)
   * - delete24g
     - 8 lanes, far ends 5% fast with a control packet in every four, sinks
       at the densest bunching. Any ``TX_UNDERRUN`` counted from cycle 1,500
       of traffic to the end fails, and every lane must delete a packet.
     - ``+test=lanes+delete24g``
   * - dense24g
     - 8 lanes at the densest bunching (lanes 1 and 9 play the file), far
       ends swinging between 3% fast and 3% slow every 800 cycles, so that
       packets are deleted and inserted on every lane
     - ``+test=ready+dense24g +requests=tests/cases/requests_pairs_r14.txt``
   * - switch24g
     - 8 lanes streaming, and four of them switch their select to a
       streaming neighbour and back, five times
     - ``+test=trace+switch24g``
   * - enable24g
     - four lanes enabled with ``FORCE_RATE`` 4 while the receive lane they
       select streams, three times each
     - ``+test=cfg+enable24g``
   * - source24g
     - the receive lanes selected by four transmit lanes are disabled under
       traffic and enabled again, three times
     - ``+test=resets+source24g``
   * - overflow24g
     - far ends 5% fast with no deletable packet until the buffer drops a
       dword, then 5% slow
     - ``+test=xbar+overflow24g``
   * - sata24g
     - four SATA lanes forced to rate 4, far ends 1% fast with ALIGN and
       NOTIFY packets
     - ``+test=oob+sata24g``

The framing runs (switch24g to sata24g) request evenly at 225 in 440, which
the 1.0 packer meets, so that each fails on its own case and not on the
packer. Rev B's ``eco_expire`` now requests by the rule at the line rate and
requires the ``EXPIRE`` insertion at ``since`` 2,046 at the latest, from the
model and on the line. Its watch takes ``EXPIRE`` at ``since`` >= 2,043 at
22.5 Gbaud, and the SATA bit turns the rule off there.

All twelve lines of ``designs/rtmr_core.json`` and of
``designs/rtmr_core_eco.json`` were built and run in the simulator on the
RTL of release 1.0, one line a process, as sign-off runs them. The first
failure line of each failing run:

.. code-block:: text

   delete24g:   MISMATCH delete24g cycle 11454: lane 2 stream: packet 0 has FEC bits ed292, not zeros
                MISMATCH delete24g cycle 16744: lane 0: 465 TX_UNDERRUN in the steady state
   dense24g:    MISMATCH dense24g cycle 18837: lane 1 stream: packet 0 has FEC bits 01ed2, not zeros
   switch24g:   MISMATCH switch24g cycle 17949: lane 0 stream: packet 88 (header 01, dwords
                ce8b534f8d8d3438bfb1378e3e14eafc) is no later packet of source lane 1 nor an inserted ALIGN packet
   enable24g:   MISMATCH enable24g cycle 29370: lane 6 stream: packet 4 (header 01, dwords
                7b4a4abce020802e4119c129cedcd77b) is no later packet of source lane 7 nor an inserted ALIGN packet
   source24g:   MISMATCH source24g cycle 9705: lane 3 stream: packet 96 has FEC bits 0001e, not zeros
                MISMATCH source24g cycle 9965: lane 2 stream: packet 171 (header 01, dwords
                b8635e7e9e9636984c2fb9a61a4f2536) is no later packet of source lane 3 nor an inserted ALIGN packet
   overflow24g: MISMATCH overflow24g cycle 19732: lane 0 stream: packet 298 (header 01, dwords
                1c78300f996516efc8f160b39d320ddf) is no later packet of source lane 0 nor an inserted ALIGN packet
   eco_expire:  MISMATCH eco_expire cycle 38098: lane 3: EXPIRE insertion deferred
                MISMATCH eco_expire cycle 42879: lane 3: EXPIRE insertion at since 2048
                MISMATCH eco_expire cycle 42879: lane 3: clock skew dwords 2048 apart on the line

In delete24g and dense24g the first packet already underruns: the packer holds
66 bits when the first pair of requests comes, and the second answer carries
26 bits and zeros (T5 and R14). delete24g counts 442 to 465 underruns per lane
in its steady state. The switch, enable, source and overflow runs fail on
packets that mix the end of one received packet with the start of the next,
or on the zeros sent while a lane waits inside a packet for dwords that never
come (R15). In enable24g one packet carries an ALIGN under a data header. The
rev B run reaches ``since`` 2,048 (T6).

Some lanes also underrun at a start from an empty buffer, with requests at
exactly 225 in 440: the source lanes of source24g, which loop to their own
transmit lanes and come back up with a quiet far end, fail on their first
packets after each enable (lane 3 above), and so does lane 11 of enable24g.
The lane then inserts ALIGN packets alone, and the packer gets one dword at a
time while the decision waits between packets, so two requests one cycle
apart find it short. The review's figures for 225 in 440 assumed a queue that
is never empty. A lane that is disabled ends its stream at the write, so
that a packet cut by the lane's own disable is not counted.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - release 1.0, stream check
     - release 1.0, model comparison
   * - delete24g, dense24g
     - fail on all 8 lanes
     - pass
   * - switch24g
     - fail on all 4 switched lanes
     - pass
   * - enable24g, source24g
     - fail on 4 lanes each, and on the source lanes' own loops at start
     - pass
   * - overflow24g
     - fail on all 4 lanes after the drop
     - pass
   * - sata24g
     - pass (408 packets a lane, packets deleted)
     - pass
   * - eco_expire (rev B)
     - longest interval 2,048 dwords, fails
     - pass, but the watch fails

The model comparison passes everywhere on 1.0, since the model follows the
same rules as the RTL. Every earlier run still passes in both revisions, with
``FIGURE tx_dwords_per_kcycle 16000`` and ``FIGURE rx_to_tx_cycles 30``, and
the rev B runs count what they did before. Of the earlier runs only
``latency24g`` requests by the rule at 22.5 Gbaud, so only its four measured
lanes come under the stream check. It flags nothing there (1,228 packets a
lane). The other 22.5 Gbaud lanes of earlier runs request at 51 in 100, 1 in
2 or at random, and stay unchecked. The twelve lines took about 17 s of
simulation for rev A and 18 s for rev B.

Sign-off's function checks agree, with
``signoff run signoff/rtmr_core.toml --only design,bench``:

.. code-block:: text

   PASS  design       14 of 14 items passed
   FAIL  bench        10 of 16 items passed
           fail run/test=lanes+delete24g, run/test=ready+dense24g,requests=requests_pairs_r14.txt,
                run/test=trace+switch24g, run/test=cfg+enable24g, run/test=resets+source24g,
                run/test=xbar+overflow24g (first lines as above)
   figures: bench_tx_dwords_per_kcycle=16000 bench_rx_to_tx_cycles=30
            rtl_simulation_s 17.34 (12.3 at B5)

Weaknesses:

* sata24g passes on 1.0. The far end sends clock skew packets every 100
  dwords, so no SATA interval expires, and T7's rev B difference is not
  reached (the triple class is off in this run).
* An ALIGN packet on the line is taken as inserted and never matched, so an
  ALIGN packet of the far end that is sent twice or out of order is not seen.
* The source run keeps the far end quiet while the receive lane comes back,
  because the receive model cannot follow a 128b/150b lane enabled under
  traffic at an uncertain cycle (a trial with the far end running gave
  buffer-write mismatches on the model side). The cut in mid-packet comes
  from the disable alone.
* A lane's check stops at its first fault until the next restart, so the
  records above give the first fault of each lane only.
* The mid-packet cases depend on where the uncertain write lands; with four
  lanes and several writes each, every run here met at least one.
* Not run: sign-off coverage and mutants with the new runs.

Bench B7: release 1.1 (RTL and model at commit c7f1c78)
========================================================

Release 1.1 clears the lock bit in the first crossbar word after an
``XBAR_SEL`` write, and at 22.5 Gbaud its write side keeps only whole
packets. It drops an open packet when the input register holds lock 0. The
bench fed the transmit model a word only in the cycles in which the source
lane sent one, with every other bit zero, so on 1.1 the model dropped each
packet at the first gap between its dwords. Ten of the twelve lines failed
on the buffer write check, the first being ``latency24g cycle 1773: lane 0
buffer write 01bccf4cbc at 3, class bits 00000001, expected word 0000000000``.

The bench now follows the lock bit of every receive lane's crossbar word. It
rises with the first word, holds between words, and falls in the cycle after
the last word before a loss of lock, or in the cycle after ``phy_rate``
moves. In a cycle without a word the model gets that bit alone. A select
write taken in a hypothesis clears lock in the word that the model steps on
in the next cycle, which is the first word of the new source on
``xbar_tx_word``. A write of the value already held clears it too, as in the
RTL. A copy of the bench without that clear failed ``switch24g`` on the
buffer write check, ``cycle 17934: lane 0 buffer write 80c91df3d3 at 52,
... expected word 803e14eafc``, and passed the other lines with select
writes (``overflow24g``, ``enable24g``, ``source24g``, ``rotation``).

All lines were run with ``signoff run ... --only design,bench``, each
configuration with its own ``--out``:

.. code-block:: text

   rtmr_core:     PASS design 14 of 14, bench 16 of 16, rtl_simulation_s 13.6
   rtmr_quad:     PASS design 14 of 14, bench 15 of 15, rtl_simulation_s 14.3
   rtmr_core_eco: FAIL bench 15 of 16, rtl_simulation_s 15.8
                  fail run/test=ready+dense24g+eco_near_empty,eco=1,requests=requests_pairs_r14.txt:
                  MISMATCH eco_near_empty cycle 30412: lane 2: no NEAR_EMPTY insertions
   workload:      FIGURE tx_dwords_per_kcycle 16000 BENCH PASS
   latency24g:    FIGURE rx_to_tx_cycles 38 BENCH PASS
   delete24g, dense24g, switch24g, enable24g, source24g, overflow24g, sata24g: BENCH PASS
   eco_expire:    lane 3 inserted at since 2044, 2044 dwords apart on the line (all four lanes)

The stream check passes on every lane it watches, and ``delete24g`` counts no
``TX_UNDERRUN`` after cycle 1,500 of traffic on any of its eight lanes. The
model and the RTL agree cycle for cycle in every run.

The rev B runs other than ``eco_near_empty`` pass, with the figures of rev A.
``eco_expire`` now lands the ``EXPIRE`` insertion at ``since`` 2,044 on all
four lanes, within the limit of 2,046.

``eco_near_empty`` at 22.5 Gbaud
--------------------------------

The four lanes of ``eco_near_empty`` defer 294 ``BELOW`` insertions each
and never insert because the buffer is near empty. RTL and model agree. A
packet now reaches the window only whole, and the fill counts the window,
so whenever the head is a packet start the fill is at least 4. In lane 2
the fill at a packet boundary with a non-empty window was 4 to 6 over the
whole run, never 2 or less. The rev B exception for a near-empty buffer
(fill of 2 or less) therefore cannot fire at 22.5 Gbaud on 1.1, and a
deferred insertion at a triple waits for ``EXPIRE`` or an empty window. The
run is left as it is and the case is reported as open.

Latency
-------

``latency24g`` passes in the bench, which only reports the figure, but 38
cycles is over the goal of 36 (``bench_rx_to_tx_cycles``, max 36), so the
goals check would fail. The bench measures as before, and RTL and model
give the same 38 on all four measured lanes. The worst dword in each lane
comes just after the forced insertion, at cycles 7,703 to 7,901 with a fill
of 13 to 15. On 1.0 no dword after the insertion took more than 30 cycles,
and the fill reached 11. The worst dword after start-up takes 30 cycles on
both releases.

The fill now counts the words of the open packet, which the read side may
not take. In lane 0, from cycle 2,000 on, the fill spent most cycles at 9
to 11 on 1.1 and at 6 to 8 on 1.0, about three dwords higher. The lane
passes traffic through with the fill at or above the top of the 6-to-9 band,
not at its set point, and the forced insertion adds four dwords on top.
The first dword of a packet also waits until the fourth is written, about
5.5 cycles at this rate, and the packer now holds up to 32 bits more before
it pops. Neither the bench nor the model departs from the 1.1 rule here. The
figure follows from the rule and the band, so it is reported as open rather
than changed in the bench.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - run
     - B6, release 1.0
     - B7, release 1.1
   * - delete24g, dense24g
     - fail on all 8 lanes (FEC bits, 442 to 465 underruns a lane)
     - pass, no underrun after cycle 1,500
   * - switch24g
     - fail on all 4 switched lanes
     - pass
   * - enable24g, source24g
     - fail on 4 lanes each and on the source lanes' loops
     - pass
   * - overflow24g
     - fail on all 4 lanes after the drop
     - pass
   * - sata24g
     - pass
     - pass
   * - eco_expire (rev B)
     - insertion at ``since`` 2,048, fails
     - insertion at ``since`` 2,044, passes
   * - eco_near_empty (rev B)
     - passes its own check
     - fails, no ``NEAR_EMPTY`` insertion on any lane
   * - ``bench_tx_dwords_per_kcycle``
     - 16000
     - 16000
   * - ``bench_rx_to_tx_cycles``
     - 30
     - 38, over the goal of 36
   * - ``rtl_simulation_s``, ``rtmr_core``
     - 17.3
     - 13.6 (rev B 15.8)

Weaknesses:

* ``latency24g`` gives 38 cycles, over the goal (above).
* ``eco_near_empty`` fails, because the near-empty exception cannot be met
  at 22.5 Gbaud on 1.1 (above).
* sata24g still sends clock skew packets every 100 dwords, so no SATA
  interval expires there.
* An ALIGN packet on the line is still taken as inserted and never matched.
* The source run keeps the far end quiet while the receive lane comes back.
* A lane's stream check still stops at its first fault until the next
  restart.
* The transmit model compares its input word only when it is valid, while
  the lock bit of a word without valid now matters. Hypotheses that differ in
  that bit also differ in their select, source or select write flags, so the
  bench does not merge them, but the model alone would.
* The lock the bench predicts falls on the receive model's loss of lock and
  on a change of ``phy_rate``. No run was checked for a loss of lock on a
  22.5 Gbaud source that feeds a transmit lane, so that edge may be
  unexercised.
* Not run: sign-off coverage, mutants and goals with the new runs.

Rev B near-empty exception in 1.1 (B8)
======================================

``eco_near_empty`` still fails on 1.1 at commit 632e093 (``MISMATCH
eco_near_empty cycle 32159: lane 3: no NEAR_EMPTY insertions``, the same on
lanes 4, 9 and 14 of the rev B bench), and it stays in as a listed miss. At
22.5 Gbaud a decision at a packet start now has the whole packet in the
buffer, so the fill is at least 4 there and the rev B rule's exception for a
fill of 2 or less cannot apply. A trial that moved the run's NEAR_EMPTY
lanes to 12 Gbaud (60% far end, triples every other dword) found none there
either: with ``BELOW`` the first dword of a triple is never passed, so the
head reaches the second dword only after the fill has climbed to the set
point, and the deferrals that follow take it down to 5 at the least. That
trial was not kept.

So in 1.1 the exception is not reachable by any run, and its logic in the
rev B RTL cannot be shown to act. The exception keeps the requirement's rule
in the RTL, and the consequence for rev B's mutant score is open until a
sign-off run shows it.

Latency of 1.1 against the 36-cycle limit (B9)
==============================================

``latency24g`` gives 38 cycles on 1.1 (commit 632e093), against 30 on 1.0
and the limit of 36. Copies of the 1.1 RTL and model were built with the
bench of commit 0f57d70, each with part of the change taken back to its 1.0
rule, and run with the lane 0 trace of the model (``+debug=2``). Each line
below is the trace's last new worst dword:

.. list-table::
   :header-rows: 1

   * - copy
     - packer
     - write side
     - worst dword
   * - 1.1
     - 96 bits, zeros on underrun
     - whole packets
     - 38 at cycle 7,703, fill 11
   * - packer at 88 or 64 bits
     - 88 or 64 bits, zeros on underrun
     - whole packets
     - 38
   * - fetch not held for whole packets
     - 96 bits
     - every word fetched
     - 38
   * - packer of 1.0
     - 64 bits, flush on underrun
     - whole packets
     - 38 at cycle 7,791, fill 12
   * - write side of 1.0
     - 96 bits, zeros on underrun
     - every word written
     - 38 at cycle 7,703, fill 13
   * - both of 1.0
     - 64 bits, flush on underrun
     - every word written
     - 30 at cycle 1,825 (start-up), fill 11

In every copy that differs from 1.0 the worst dword comes just after the
run's forced ``DUE`` insertion, with the fill at 11 to 14, while 1.0 meets
that insertion with a lower fill and its worst dword stays the start-up one.
A dword behind a forced insertion at the top of the 6-to-9 band waits about
13 dwords, which is 38 cycles, as the review of the band foresaw for a band
of 8 to 11. So either change moves the point of the band at which this
run's insertion falls, and 1.0's 30 cycles rested on where it fell. The
requirement asks for 36 cycles with the buffer at its set point, while the
run's figure is the worst dword of the whole run, after the forced
insertion included. Whether the figure should be taken at the set point,
with the forced case reported beside it, or the band and insertion rule
changed, is not settled, and the latency target is open for 1.1.

Bench of 1.1 at the set point, and rev B's empty-window run (B10)
=================================================================

Two sign-off runs limited to ``bench``, ``coverage`` and ``mutants``, one on
``rtmr_core`` (rev A) and one on ``rtmr_quad_eco`` (rev B), on the sources of
commit 9e083d3:

.. code-block:: text

   rtmr_core:     PASS bench 16 of 16, coverage 8 of 8 (lines and branches
                  100%), mutants 29 of 30 caught, control 19 of 20
   rtmr_quad_eco: bench 16 of 16 runs pass, lines and branches 100%,
                  mutants 30 of 30, control 20 of 20; each check failed only
                  on its pending row, which nothing failed under any more
   both:          bench_tx_dwords_per_kcycle 16000, bench_rx_to_tx_cycles 38,
                  bench_rx_to_tx_cycles_run 38

The model now tags each dword with the entries ahead of it when it is
written (ahead of its packet at 22.5 Gbaud, which joins the fill when its
fourth word is written), and ``latency24g`` prints ``rx_to_tx_cycles`` over
the dwords written with at most 8 entries ahead, the set point, and
``rx_to_tx_cycles_run`` over every dword. Both are 38 cycles. The run fails a
measured lane with fewer than 1,000 dwords counted at the set point; that
check was seen to fail on a first version of the count, which took a
decision with ``HIGH`` as leaving the set point and so counted no dword
(``MISMATCH latency24g cycle 10708: lane 0: 0 dwords measured at the set
point``, the same on lanes 5, 10 and 15). The lane
traces of the model (``+debug=2``, a bench copy with the tag added to the
trace line, not kept) give each lane's last new worst dword:

.. list-table::
   :header-rows: 1

   * - lane
     - worst dword
     - entries ahead when written
   * - 0
     - 38 cycles, arrived at cycle 7,665, after the forced insertion
     - 6
   * - 5
     - 38 cycles, arrived at cycle 7,753
     - 8
   * - 10 and 15
     - 38 cycles, arrived at cycle 2,233
     - 10
   * - all four, at start-up
     - 37 cycles, arrived at cycle 1,762
     - 0

So the case of B9 is not a fill above the band: a dword written at or
below the set point that the forced ``DUE`` insertion overtakes waits for
the inserted packet's four dwords, 7.3 cycles, and takes 38 cycles. The
plan's margin of four cycles was sized for an insertion of one entry. The
limit of 36 is missed at the set point, and the latency target stays open
for 1.1 (design review R17, signoff/pending).

``eco_near_empty`` now follows the rev B rule as the specification states it
since B8 (Lane core interface, rev B rule): it counts 273 insertions with an
empty window on each of its four lanes and no decision that finds
``NEAR_EMPTY`` with ``h0.tpos`` 2 or 3. ``eco_defer``, ``eco_expire``,
``eco_sata``, ``eco_packet`` and every other rev B run pass.

Two mutants of the rev A draw survive here; run B11 below answers both:

* survivor 18: ``sel_write`` inverted in the ``changed`` term of crossbar
  slice 0, lane 2 (``rtl/core/xbar.sv``), so that slice marks its source as
  changed in every cycle without a select write while the select address
  names lane 2, and not on the select write itself;
* survivor 91: ``packet_open`` stuck at 0 in ``packet_abandon`` of lane 12
  (``rtl/quad/tx_elastic.sv``), so an open packet is not written over when
  a new packet start or a lost lock cuts it short.

Runs for the two survivors of B10 (B11)
=======================================

Survivor 18 acts only on crossbar lane 2 and survivor 91 only on lane 12,
and neither lane took part in the run that works its term: ``switch24g``
switched lanes 0, 5, 10 and 15, and ``overflow24g`` overflowed lanes 0, 7, 9
and 14. ``switch24g`` now also switches lane 2 between receive lanes 2 and
3, and ``overflow24g`` also overflows lane 12. Both pass on the RTL of
release 1.1 (bench copy, seed 1). Two sign-off runs limited to checks, on
the sources of commit 22d01a5, which adds them:

.. code-block:: text

   rtmr_core:     PASS bench 16 of 16, PASS mutants: all 30 of 30 caught
                  (1 other proved equivalent), control 20 of 20
   rtmr_quad_eco: PASS bench 15 of 15

The layouts and the sign-off runs S13 to S16 are of commit 9e083d3, before
these two lanes were added; the bench change touches no design input.


A pop rule that reads the request (B12)
=======================================

The packer's bits are not counted in the fill, so a packer that holds fewer
bits should bring every dword out sooner. The packer already knows in each
cycle whether it answers a request, since ``req`` is a register, so it can
pop while fewer than a threshold of bits stay after that request instead of
while fewer than 96 are held before it. The packer model was given the rule
as a switch (``POP_AFTER_REQUEST``) and searched every request sequence of
the rule in "PHY transfers":

.. code-block:: text

   packer_after_request_52   zero padding inside a packet
   packer_after_request_56   pass, 16.9 million states

Runs of the model outside ``make model`` also passed 56 bits with 4 bits of
margin (``MARGIN=2``) and with the rev B rule, and 64, 72 and 80 bits. The
RTL and the reference model were changed to the rule at 56 bits
(``tests/cases/packer_after_request.patch``, on the sources of commit
d3f41d6; the buffer shrinks from 146 to 106 bits) and the bench was run on
a copy, seed 1:

.. code-block:: text

   latency24g:  FIGURE rx_to_tx_cycles 38  FIGURE rx_to_tx_cycles_run 38
   workload:    FIGURE tx_dwords_per_kcycle 16000
   ready+dense24g (R14 requests), lanes+delete24g, trace+switch24g,
   cfg+enable24g, resets+source24g, xbar+overflow24g, oob+sata24g,
   rotation: BENCH PASS

The other bench runs (offsets, oob, errors, lanes, trace, cfg, resets and
xbar on their own) were not run on the copy. The figure did not move. The lane 0 trace of the model (``+debug=2``, with
the fill, queue and packer printed each cycle, a copy not kept) shows why.
The worst dword arrived at cycle 7,687, joined the fill with 7 entries
ahead and was presented at cycle 7,725. The forced ``DUE`` insertion started
at cycle 7,706, at ``since`` 2,032, while that dword's packet still waited
in the buffer, so its packet waited 7.3 cycles more for the inserted one.
The packer held 46 to 100 bits over those cycles; the 96-bit rule of 1.1
was not traced the same way, so the two are not compared here. We read the
trace as follows: how many dwords are on their way between the pins is set
by the insertions and deletions that brought the fill into its band, not by
where they stand, so with a smaller packer the same dwords wait in the
queue instead. The rule is not taken, and the RTL of release 1.1 is unchanged.
The plan's section "Latency at 22.5 Gbaud" derives the forced case that
this run leaves at 38 cycles (design review R17).

Latency against its bound, far ends inside the conditions (B13)
===============================================================

``latency24g`` now measures eight lanes at 22.5 Gbaud with far ends inside
the conditions of the 36-cycle figure, and ``latency24g_gap`` keeps the
2,200-dword gap of the old run on four lanes. The model tags each dword at
its packet's commit with the entries ahead (E), its place in the packet
(k) and whether the lane is still in start-up, and at its delivery with
the inserted packets that passed it (P). The bench asserts every dword
against its bound in request slots, start-up dwords included. In
``latency24g`` it also fails a forced insertion, a lane with fewer than
1,000 counted dwords, and E outside 6 to 9 at a commit after start-up.
Bench copy of commit 5c89754, seed 1:

.. code-block:: text

   obj/bench +verilator+seed+1 +test=latency24g +period_ns=0.909
   FIGURE rx_to_tx_cycles 37   FIGURE rx_to_tx_cycles_run 37   BENCH FAIL
   obj/bench +verilator+seed+1 +test=latency24g_gap +period_ns=0.909
   FIGURE rx_to_tx_cycles_forced 38   BENCH FAIL

.. list-table::
   :header-rows: 1

   * - lane
     - far end
     - counted dwords, worst
     - E after start-up
     - forced
     - dwords over the bound
   * - 0
     - +100 ppm, a skew packet every 1,008 dwords from dword 200
     - 3,767, 30
     - 6 to 8
     - 0
     - 3 (start-up)
   * - 8
     - the same from dword 704
     - 3,751, 30
     - 3 to 8
     - 0
     - 7
   * - 2, 4, 10
     - 0 ppm, a skew packet every 2,048 dwords from dword 2,044, 600 and 1,300
     - 3,767, 30
     - 6 to 7
     - 0
     - 3 (start-up)
   * - 6
     - -100 ppm, every 2,048 dwords from dword 100
     - 80, 37
     - 3 to 11
     - 0
     - 6
   * - 12, 14
     - -100 ppm, every 2,048 dwords from dword 1,000 and 2,044
     - 3,767, 30
     - 6 to 7
     - 0
     - 3 (start-up)

No lane sees a forced insertion, so the new interval rule holds for every
SAS-interval far end here. Three checks fail on the design, and the run
stays in as a listed miss:

* Inserted dwords still owed at a commit. Every lane misses the bound by
  one cycle at start-up (``MISMATCH latency24g cycle 3385: lane 0: dword 2
  of a packet arrived at cycle 3357, presented at 3386: 29 cycles over its
  bound of 28 (E 0, P 1, start-up 1)``, the same on all eight lanes), and
  lanes 6 and 8 miss it after start-up (lane 8: arrived 4626, presented
  4656, 30 against 28, E 4, P 0, k 2; lane 6: arrived 3516, presented 3553,
  37 against 36, E 8, P 0, k 0). In each case an inserted packet started a
  few cycles before the commit, so its later dwords are in neither E (the
  fill counts buffered dwords only) nor P (its first dword came before the
  commit). The gap run misses the same way behind its forced insertion
  (lane 8: arrived 5544, presented 5582, 38 against 36, E 8, P 0). A copy
  of the model that counted in P every inserted packet with a dword not
  yet packed at the commit met the bound on every dword of both runs; that
  copy was not kept.
* A deletion inside the band. ``HIGH`` reads the fill just after a commit,
  E + 4, so a far-end skew packet that comes with ``DEL_OK`` is deleted
  while E is 6 or 7. On lane 6 the far end's first packet was deleted at
  cycle 3508 (``since`` 72), the next commit had E 3, and ``BELOW``
  started two packets, at 3515 and 3521, the second read from the fill of
  the cycle before while the fill was already 8. E then stayed at 10 and
  11 for the rest of the interval, since the far end's next packet comes
  after ``DEL_OK`` has ended. Lane 8, 100 ppm fast, lost its packet at
  4614 and went down to E 3 with one insertion after it.
* So lane 6 counts 80 dwords against the floor of 1,000, its E runs from 3
  to 11, and its dword of cycle 3516 (E 8, passed by the insertion of
  3521 that began before its commit at 3527) gives the figure of 37.

Every other lane stays at E 6 or 7 and its worst dword takes 30 cycles
against a bound of 34. The gap run's forced case takes 37 and 38 cycles
against bounds of 42 and 44 (E 7 and 8, P 1), four to six under the bound,
which counts the packer at its 106-bit maximum and rounds every wait up to
whole request slots.

Each check on a bad input (B14)
===============================

The four patches in ``tests/cases`` were applied together to one copy of
the bench (``latency_band_narrow.patch`` by hand, because its context
overlaps the floor's), and the copy was run on the design of commit
415e606:

.. code-block:: text

   latency_floor_high:  MISMATCH latency24g cycle 10301: lane 0: 3767 counted dwords, fewer than 4000
   latency_band_narrow: MISMATCH latency24g cycle 10301: lane 0: entries ahead at packet
                        commits after start-up from 6 to 8, outside 7 to 9
   latency_bound_tight: lane 8: 19 dwords over their bound (7 with the bound as stated),
                        lane 6: 7 (6), least margin -3 and -2
   latency_gap_none:    MISMATCH latency24g_gap cycle 9674: lane 0 saw no forced insertion
                        FIGURE rx_to_tx_cycles_forced 30

The floor and band messages come on all eight lanes and the gap message on
all four. The tighter bound adds misses only where the design already
comes within a cycle of it, because the steady dwords keep four cycles of
margin. The check of forced insertions in ``latency24g`` is shown failing
by release 1.1 below.

The SAS-interval far end on release 1.1 (B15)
=============================================

A scratch copy took ``rtl/`` and ``model/`` from commit d9d086f (release
1.1's interval rule and its 96-bit packer), with the tags of B13 added to
that model, and the bench of this commit. Nothing of the copy was
committed. ``latency24g``, seed 1:

.. code-block:: text

   MISMATCH latency24g cycle 10301: lane 4: 1 forced insertions with its far end inside the conditions
   MISMATCH latency24g cycle 10301: lane 6: 4 counted dwords, fewer than 1000
   FIGURE rx_to_tx_cycles 37   FIGURE rx_to_tx_cycles_run 45   BENCH FAIL

.. list-table::
   :header-rows: 1

   * - lane
     - far end
     - 1.1: forced, E after start-up, worst counted, worst of all
     - now: forced, E after start-up, worst counted, worst of all
   * - 0, 8
     - +100 ppm, fill bound density
     - 0, 5 to 11 and 4 to 11, 37, 37 and 38
     - 0, 6 to 8 and 3 to 8, 30, 30
   * - 4, 10
     - 0 ppm, SAS interval
     - 1 each, 5 to 11 and 8 to 14, 37, 37 and 45
     - 0, 6 to 7, 30, 30
   * - 6, 12
     - -100 ppm, SAS interval
     - 1 each, 8 to 14 and 5 to 11, 37, 44 and 37
     - 0, 3 to 11 and 6 to 7, 37 and 30, 37 and 30
   * - 2, 14
     - 0 and -100 ppm, first packet at dword 2,044
     - 0, 8 to 11, 37, 37
     - 0, 6 to 7, 30, 30

On 1.1 each of lanes 4, 6, 10 and 12 reaches the end of one whole interval
in the run and gets one forced insertion there, at ``since`` 2,032 (lane
4 at cycle 7,107). The
lanes whose first far-end packet comes at dword 2,044 reach ``since``
2,016 at most and see none in either release. The current design has no
forced insertion on any lane, and except for lane 6 (B13) its worst
counted dword takes 30 cycles, where 1.1 gives 37 on every lane.

Whole bench of both tops (B16)
==============================

``signoff run --only bench`` on ``rtmr_core`` and ``rtmr_core_eco``, sources
of commit 32f1dbb:

.. code-block:: text

   rtmr_core:     FAIL bench 14 of 16 items passed, 442 s
   rtmr_core_eco: FAIL bench 14 of 16 items passed, 667 s
   both fail:     latency24g (lanes 6 and 8 as in B13), and
                  xbar+overflow24g+latency24g_gap on the bound at start-up
                  (the xbar and overflow24g parts report no mismatch)
   both print:    rx_to_tx_cycles 37, rx_to_tx_cycles_run 37,
                  rx_to_tx_cycles_forced 38, tx_dwords_per_kcycle 16000

Sign-off takes no figure from a failed run, so its report holds only
``bench_tx_dwords_per_kcycle``. Every other run passes in both. Coverage
and mutants were not run with the new runs.

HIGH at a commit, the deletion wait, and a long run (B17)
=========================================================

Three designs were run at 22.5 Gbaud with a copy of the bench whose only
changes were a plusarg for the length of ``latency24g`` (7,000 cycles in
the bench) and ``$display`` lines on the elastic buffer's commits,
deletions, waits and inserted packets. Nothing of the copy was committed.
Each copy was built with Verilator from the sources of the run list and
run with seed 1 and the bench's plusargs; these are not sign-off runs.

.. code-block:: text

   obj/bench +verilator+seed+1 +test=latency24g +lat_cycles=400000 +cycles=1000000 +period_ns=0.909

Commit eeb17c0 (``HIGH`` loaded at a commit, no wait). The twelve runs of
the top bench pass, ``latency24g`` gives 30 cycles on every lane with *E*
from 6 to 8, and ``latency24g_gap`` gives the forced case 38 against its
bound of 44. Over 400,000 cycles the run fails: lane 0 (+100 ppm) deleted
nothing, its *E* grew to 29 and a dword took 70 cycles; lane 8 deleted
twice and reached *E* 21 (56 cycles); lanes 6, 12 and 14 (-100 ppm) fell
to *E* 2. A monitor on each decision that found the far end's skew packet
at ``h0`` at a packet start showed, on lane 0, ``DEL_OK`` set, ``HIGH`` set
from about 80,000 cycles on, and three words in the window every time
(Design review, U8 and U11).

A scratch change on top of it, not kept, held ``BELOW`` from a commit with
*E* under 6 until an inserted packet started, with the deletion wait
below. Over 400,000 cycles it inserted a second packet before the first
showed in *E*: lanes 2 and 10 (0 ppm) stayed at *E* 8 to 11 with 4
counted dwords, lane 4 deleted its far end's skew packet and took 106
forced insertions, and lane 8 gave a counted dword of 42 cycles (*E* 5,
*P* 2). It was dropped (U10).

Commit 99668ba (the deletion wait, ``HIGH`` cleared under the band, no
deletion of a ``rejoin`` head):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the twelve runs of the top bench
     - all pass; ``FIGURE rx_to_tx_cycles 30``, ``rx_to_tx_cycles_run 30``,
       ``rx_to_tx_cycles_forced 38``
   * - ``latency24g`` for 400,000 cycles
     - fails on the band check only (listed miss, U10 and U11):
       ``FIGURE rx_to_tx_cycles 34``, ``rx_to_tx_cycles_run 36``, no
       forced insertion, no dword over its bound
   * - lanes 0 and 8, +100 ppm
     - 5 deletions each (2 and 5 of them after a wait), *E* 4 to 11 and 4
       to 10, worst counted dword 34 cycles, worst of all 36 (*E* 9)
   * - lanes 2, 4 and 10, 0 ppm
     - no deletion, *E* 6 to 7, 218,131 counted dwords, worst 30
   * - lanes 6, 12 and 14, -100 ppm
     - 5 inserted packets after start-up each, *E* 2 to 8, worst 32
       (*E* 4, *P* 1)
   * - the twelve runs of the rev B bench (``eco/bench.patch`` and
       ``eco/rtl.patch`` applied to a copy)
     - all pass; ``FIGURE rx_to_tx_cycles 30``, ``rx_to_tx_cycles_run 30``,
       ``rx_to_tx_cycles_forced 38``

The sign-off runs of commit 99668ba are in runs/signoff.rst.

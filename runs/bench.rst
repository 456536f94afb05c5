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
still gave 38 on one lane in a trial run that is not recorded here. The run's far end now keeps the fill bound's
density (an ALIGN packet every 1,000 dwords, 100 ppm fast) except for one gap
of 2,200 dwords, which makes ``DUE`` force an insertion in each measured
lane, and the run fails when a lane sees none. A copy of the bench without
the gap failed on that check in all four measured lanes, as it should.

.. code-block:: text

   workload:   FIGURE tx_dwords_per_kcycle 16000 BENCH PASS
   latency24g: FIGURE rx_to_tx_cycles 30 BENCH PASS
   the other ten runs: BENCH PASS

The worst dword now arrives while the fill is still at 10 and 11 after the
lanes start. Not run here: the old far end at the new band beyond the one
trial above.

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

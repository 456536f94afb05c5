Own checks on the routed levels (commit 8f676d3)
================================================

``make own-checks`` ran on the routed partition and top (6_final) of the
layouts built from the frozen RTL (commit 9716537) with the top's grid of
commit 8f676d3, with each level's parasitics extracted by the router. All
checks passed but the total cell count. A first run on the top before its
M6 straps moved gave the same verdicts (setup +69.0 ps, 168,353 cells).

.. code-block:: text

   PASS chain_cover: 5176 of 5176 scan flops in the chains, 0 twice
   PASS chain_cover: 25477 of 25477 scan flops in the chains, 0 twice
   PASS disabled_reset_phy_tx_valid: 0 unknown bit samples in 256 core_clk cycles
   PASS setup_ss_func: worst slack 72.3 ps, total negative 0.0 ps, worst endpoint phy_tx_data[244]
   PASS hold_ss_func: worst slack 28.6 ps, total negative 0.0 ps
   PASS setup_ff_func: worst slack 172.8 ps, total negative 0.0 ps, worst endpoint phy_tx_data[185]
   PASS hold_ff_func: worst slack 11.1 ps, total negative 0.0 ps
   PASS port_skew_ports_core_clk_ss: 1408 registers, arrival 266.5 to 282.3 ps, skew 15.8 ps, farthest 10.0 ps from the mean of 276.5 ps (at most 30)
   PASS port_skew_boundary_core_clk_ss: 5953 registers, arrival 263.3 to 285.1 ps, skew 21.8 ps, farthest 12.4 ps from the mean of 272.7 ps (at most 30)
   PASS slvt_total: 2062 of 168745 cells SLVT, 1.2% (at most 32%)
   FAIL cells_total: 4 x 32886 + 37201 = 168745 placed cells, +50.7% from about 112000 (within 15%)
   PASS macros: 16 fakeregfile_64x64 (4 a partition) and 2 fakeram7_256x32, against 16 and 2
   PASS utilization: 51.9% = 4600.5 um2 of standard cells (fill aside, taps in) over 8859.1 um2
   PASS channel_1: channel of 8.37 um west of u_quad_1, against 8 to 12 um

The scan shift pushes a pattern through each of the partition's four chains
and the top's 21 (16 of them through the partitions) and sees it come out
after exactly the chain's length. The four-state run of the RTL top finds no
unknown control output after both resets, with all lanes enabled, and with
all lanes disabled followed by a ``core_rst_n`` pulse. Flat timing reads the
top's and the four partitions' netlists with their own extracted parasitics,
both modes, at SS and FF, and the skew figures take every register of the
hierarchy. Hold binds at FF (11.1 ps).

The cell count misses. Every flop maps to a scan flop that has only an
inverted output, so the netlist carries about one inverter a flop, and the
256 ten-bit event counters take about 14,000 cells at the top. The crossbar
reach is already at its smallest (8). The miss stands in signoff/pending.

When the checks were written, ``make own-checks-bad`` fed each a broken input (a flop left out of
its chain, a run that never asserts reset, a 300 ps clock, a partition all
in SLVT, rows a quarter longer), and each failed on the item concerned.
The channel check has no bad case of its own, since it reuses the floorplan
check. The timer used for flat timing is the router's, because OpenSTA left the
shift-mode registers behind the lane clock gates unclocked (see
tools/README.rst).

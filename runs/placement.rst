First placement of both levels
==============================

Both levels were synthesized at 0.909 ns and placed on the designed floorplan
(partition 100.8 x 94.5 um at 51.9% from the synthesized area, top
431.6 x 146.1 um with 8.5 um channels). The figures are from the flow at
commit f6aa843, with the receive RTL then still in the work tree.

The partition placed with +117.6 ps of setup slack. Its worst endpoints are
the ``phy_rate`` outputs, because the training state register also drives the
receive and transmit logic, and the SRAM write data.

The first top placement missed by 47.7 ps on ``scan_en`` into the
partitions, because the flow had released the case analysis on it. The kit's
scan flops check ``SI`` in every mode, so the chains are timed either way. We
kept ``scan_en`` at 0 by case analysis in the functional mode and gave it a
buffer tree (``repair_design`` on the case ports). The next run met with
+78.6 ps.

.. code-block:: text

   partition  worst slack max 117.62   phy_rate[5] (output)
   top        worst slack max 78.55    u_core_reset_sync (asynchronous group)
   top        GRT-9041 tightest area asks for 117% ... 87 tracks over 115%

The size is the open problem. The partition came to 28,946 placed cells
(plan 24,000) and the top to 29,334 (plan 16,000): 145,118 in all against
about 112,000. Each flop maps to a scan flop with only an inverted output, so
the netlist carries about one inverter a flop (6,692 in a partition), and the
256 ten-bit event counters take 14,000 cells at the top. Reach 8 takes about
2,800 cells off the top and was chosen; it cannot close the gap alone.

Not run: clock tree, routing, hold, DRC and the full sign-off.

Runs
====

Each row is a run that decided something. Slack is setup at SS with ideal
clocks, 5% derates and 27 ps uncertainty, read after placement. No level has
a clock tree or routing yet, so hold, overflow and DRC columns are not
measured; the overflow column gives the router's congestion estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - congestion
     - DRC
     - area (um2)
     - cells
   * - P1
     - f6aa843 (RTL then in the work tree)
     - rtmr_quad
     - placed
     - +117.6
     - 0
     - not run
     - worst spot 103%, nothing over 115%
     - not run
     - 5,314 (58%)
     - 28,566 synthesized, 28,946 placed
   * - P2
     - f6aa843, reach 16
     - rtmr_core
     - placed, first
     - -47.7
     - not read
     - not run
     - not read
     - not run
     - not read
     - 27,152 synthesized
   * - P3
     - f6aa843, reach 16
     - rtmr_core
     - placed
     - +78.6
     - 0
     - not run
     - worst spot 117%, 87 tracks over 115%
     - not run
     - 43,610 with the partitions
     - 29,334 placed
   * - B1
     - b7c90be
     - bench
     - 12 runs
     -
     -
     -
     -
     -
     -
     - 10 of 12 pass

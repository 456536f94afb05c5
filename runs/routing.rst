First clock trees, routing and sign-off of both levels
======================================================

These runs took both levels from placement through the clock tree, routing,
fill and GDS for the first time, and through the first full sign-off. Every
figure below comes from the flow and the sign-off command on this machine, at
the commit named in each record.

R1: partition, first route (commit 0980bc1)
-------------------------------------------

The partition's tree starts at its north clock pin with leaves of at most 18
registers. The four SRAMs come off the tree before it is built and hang on a
BUFx12f of their own one level above the leaves, beside their clock pins.
Repair after the tree keeps 30 ps of setup and 10 ps of hold for the wires to
come. Routing repairs once more on the global routes and then routes M2 to M6.

.. code-block:: text

   4_cts    worst slack max 92.27   worst slack min 10.03
   5_route  worst slack max 90.39   worst slack min 9.82
   [INFO DRT-0199]   Number of violations = 0.
   lane 1: 7 loop leaves, the lightest with 16 registers

Every lane keeps a leaf among the decision loop's registers with room for the
ECO's flops. Setup lost 2 ps from the tree to extracted wires, and the worst
endpoints are the receive input registers beside the south pins, not the
loop.

R2: top, first route (commit 0980bc1)
-------------------------------------

The top's tree balances the partitions by the insertion delay of their timing
views (about 165 ps at SS). The first detailed route ended with 101
violations, all within 0.2 um of the partitions' north edges:

.. code-block:: text

   Viol/Layer          M4     M5
   eolKeepOut          24      0
   EOL                 12      0
   Metal Spacing       12     53
   6 at ( 147.49 98.93 ) - ( 147.65 99.03 ): more nets than tracks

The partition's 514 north pins stand 96 nm apart on M5, and the top's M5
supply straps ran right up to the partition's edge, so wires leaving a pin had
no room to turn. A halo of 1 um on the partitions' macro grid stops the top's
M5 straps short of the edge. The first route had +60.6 ps of setup and
+8.4 ps of hold; the next one had no violations, +71.2 ps of setup and
+3.8 ps of hold (flow reports, both at commit 0980bc1).

R3: first full sign-off of both levels (commits 0980bc1 and d348140)
--------------------------------------------------------------------

Both levels ran the sign-off command in full, both modes and all corners.
Most checks passed at once: placement, grid, macros, routing, DRC, LVS as far
as the kit allows, parasitics, slack, corners, clocks, electrical rules,
constraints, crossings and equivalence. These failed:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - what it said
     - cause and fix
   * - rtmr_quad
     - structure
     - 8 unread inputs, ``xbar_tx_word[36]`` and 7 more
     - A transmit lane has no use for the lock and code-error status bits of
       its crossbar word. Listed under ``[[allow]]`` with that reason.
   * - both
     - gatesim
     - ``MISMATCH ... cycle 0: lane 2 transmit``, from every start state
     - The bench compared the outputs before a reset had reached them. The
       specification now leaves outputs undefined for 8 cycles of asserted
       reset, and the bench follows. From all-ones start states a counter
       difference then came out 2^32 off, because the bench took it in 64
       bits; it now wraps at 32 bits like the counters.
   * - rtmr_core
     - ir
     - ``drop/VDD: 5.5557 % (at most 2), 38.9 mV at u_quad_3``
     - The partitions' 140 mW came down 1.6 um M8 and M9 straps 25 um apart
       from bumps 50 um apart, and M7 straps 10.8 um apart over the
       partitions. M8 and M9 straps are now 2 um (their widest) with a pair
       every 8 um, and M7 straps come every 5.4 um. An ``ir`` run on the new
       mesh read 1.06%.
   * - rtmr_core
     - mutants
     - ``all: 83.333 % (at least 85)``, ``control: 65 % (at least 70)``
     - The bench gained checks for the surviving mutants (Verification,
       section "Coverage and mutants").
   * - rtmr_core
     - levels
     - the partition's run said FAIL
     - follows from the partition's own failures

The top's IR figure confirms that the sign-off command adds each partition's
own power (34.9 mW from the partition's workload run) at the top, which the
second design review had asked about.

Not run in these records: the project's own scan shift, four-state and flat
timing scripts, which have their own record.

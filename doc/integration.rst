Chip integration notes
======================

The lane core ``rtmr_core`` is one hard block of 452.736 by 150.930 um (the
Lane core plan, section "Final outlines"). Its
signals use M1 to M7, and M8 and M9 carry its power mesh, so no chip signal
can cross it. The PHY lanes connect on its south edge and the configuration
stream, clocks, resets and scan on its north edge. Ports and their behaviour
are specified in the Lane core interface.

Partitions
----------

The quad-lane partition ``rtmr_quad`` is hardened once and placed four times
in a row along the top's south edge, above a 3.24 um strip that holds the
top's port buffers. All copies keep R0, so lanes run west to east in each
copy and one pin order serves all four. A mirrored copy would reverse its
lanes.

.. list-table::
   :header-rows: 1

   * - instance
     - lanes
     - lower left corner (um)
   * - ``u_quad_0``
     - 0 to 3
     - (1.296, 4.320)
   * - ``u_quad_1``
     - 4 to 7
     - (115.776, 4.320)
   * - ``u_quad_2``
     - 8 to 11
     - (230.256, 4.320)
   * - ``u_quad_3``
     - 12 to 15
     - (345.168, 4.320)

The copies are placed 114.678 um apart, each x rounded down to the 0.432 um
grid on which the partition's sites and M5 pin tracks meet. Between outlines
of 106.110 um this leaves channels of 8.37, 8.37 and 8.80 um from west to
east (routed top of release 1.5, commit ec444f7).

PHY pin order
-------------

Each lane's 88 PHY pins are contiguous, on M5, in a quarter of its
partition's south edge, in this order from west to east (``l`` is the lane,
0 to 15):

.. list-table::
   :header-rows: 1

   * - place in the lane
     - pins
   * - 1 to 40
     - ``phy_rx_data[40*l]`` to ``phy_rx_data[40*l+39]``
   * - 41
     - ``phy_rx_valid[l]``
   * - 42
     - ``phy_rx_idle[l]``
   * - 43
     - ``phy_tx_ready[l]``
   * - 44 to 83
     - ``phy_tx_data[40*l]`` to ``phy_tx_data[40*l+39]``
   * - 84
     - ``phy_tx_valid[l]``
   * - 85
     - ``phy_tx_idle[l]``
   * - 86 to 88
     - ``phy_rate[3*l]`` to ``phy_rate[3*l+2]``

Pins are spread evenly over the lane's quarter on M5 tracks, about 0.29 um
apart. The file ``doc/rtmr_quad_pin_order.txt`` lists the partition's 352
PHY pins from west to east, one a line, with the partition's lane (0 to 3),
the pin, its layer and the x of its centre in um from the partition's west
edge. Lane 0, for example, runs from ``phy_rx_data[0]`` at 1.212 um to
``phy_rate[2]`` at 26.700 um. In the copy ``u_quad_N`` the partition's lane
``l`` is the chip's lane 4N + l, and a pin such as ``phy_rx_data[k]`` serves
the top's ``phy_rx_data[160*N+k]``.

``scripts/pin_order.py`` writes the list from the routed partition's DEF.
``make handoff`` writes it again from each revision's layout and fails if it
differs from the committed file, and the partition's sign-off compares the
two as well. The top's PHY ports lie on its south edge directly under the
partition pins they serve, so the chip sees the same order, lane 0 at the
west. The configuration ports, ``core_clk``, ``cfg_clk``, the resets and the
scan ports are grouped at the centre of the north edge. Their order is not
placed yet.

Clocks and resets
-----------------

``core_clk`` and ``cfg_clk`` enter at the centre of the north edge. Inside the
block, the top's tree reaches each partition's clock pin (the middle of its
north edge) early by the partition's own insertion delay, read from the
partition's timing view, so that the registers on both sides of a partition
pin see the edge together. At each level the port registers arrive within
30 ps of their mean. The block's port budgets count from that mean arrival,
with 590 ps outside the block on the PHY ports, in and out, and 1.6 ns on the
configuration stream. The block's insertion delay is in its Liberty
views.

At 22.5 Gbaud the PHY must keep the request rule of the Lane core interface,
section "PHY transfers": each request in its gearbox slot's cycle or the
cycle after, in slot order and never two in one cycle, with 45 slots in
every 88 cycles. A PHY that crosses its word clock into ``core_clk`` with one
synchronizer keeps it. Under that rule the lane answers every request with
packet bits from its first answered word on, and a PHY that requests more
densely can receive zero words inside a packet (``TX_UNDERRUN``).

``core_rst_n`` and ``cfg_rst_n`` are asynchronous active-low inputs,
synchronized inside the block.

Power
-----

The partition's supply pins are its M6 straps (VDD and VSS, every 5.4 um).
The top's M7 straps run north-south over each partition, cross those straps
and connect to them, and the top's M8 and M9 mesh carries the supply to them.
The chip feeds the mesh at bumps on a 50 um pitch for each rail. The block's
static drop limit of 3% per rail is counted from its bumps, with 2% for the
top and 1% for each partition. The macro power that the drop analysis assumes
is 2.0 mW for each of the 16 64x64 SRAMs and 1.5 mW for each of the two
256x32 SRAMs.

Hand-off views
--------------

``make handoff`` builds the views of both revisions into
``build/handoff/revA/`` and ``build/handoff/revB/`` (``make handoff-revA``
and ``make handoff-revB`` build one). Rev A comes from the routed partition
and top. Rev B comes from the partition after the ECO and from the rev A top
database around it, whose GDS is streamed again with the rev B partition
(``make eco-quad eco-core``). Each folder holds the files below and their
SHA-256 sums in ``sha256sums.txt``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - view
     - files
     - notes
   * - GDS
     - ``rtmr_quad.gds``, ``rtmr_core.gds``
     - The top's GDS contains the partition's. The SRAM models have no
       layout and stay black boxes. Every via cell carries its level's name
       (``rtmr_core_VIA_...``, ``rtmr_quad_VIA_...``), so that vias of the
       same size but different metal stay apart when the GDS is merged by
       cell name. The kit's cells keep their names.
   * - LEF abstract
     - ``rtmr_quad.lef``
     - The partition as the top places it.
   * - Liberty
     - ``rtmr_quad_ss.lib``, ``rtmr_quad_tt.lib``, ``rtmr_quad_ff.lib``
     - The partition's timing models, written from its routed layout with
       extracted wires. Their paths through the SRAMs rest on typical-only
       models and are estimates.
   * - netlist
     - ``rtmr_quad.v``, ``rtmr_core.v``
     - Written from the final layouts without fill and tap cells. The top
       instantiates ``rtmr_quad`` four times.
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Extracted from the routed layouts with the kit's rules and its via
       resistances. The kit has one set of extraction rules, so the three
       corners hold the same extraction.
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Plain SDC, see below.
   * - pin order
     - ``rtmr_quad_pin_order.txt``
     - Equal to ``doc/rtmr_quad_pin_order.txt``.

The committed constraints in ``constraints/`` place the port delays against
the mean clock arrival of the built tree, through procedures that the sign-off
tool installs and an integrator's timer does not have. The hand-off SDC holds
what they resolve to on the final layout. OpenSTA reads the committed
constraints on the hand-off netlist and SPEF and writes them out with
``write_sdc``. Each port delay then names the register clock pin nearest the
mean arrival as its ``-reference_pin``, so the budget follows the clock tree
at every corner. The exceptions keep their values, and their reasons stay in
the committed files. Each written SDC is read back alone in a fresh session on
the same netlist and SPEF, and the build fails if that session reports an
error or a warning while reading, or if its worst slacks, its count of
unconstrained endpoints or the sum of all endpoint slacks differ from those of
the committed constraints.

Note that OpenSTA, with the kit's stock Liberty, leaves the registers behind
the lane clock gates unclocked in the partition's shift mode (about 5,400
endpoints). The clock gate's ``CLK`` to ``GCLK`` arc is conditional on
``ENA | SE`` and only has a falling transition, so with ``scan_en`` held at 1
no rising clock edge passes. The router's timer and the sign-off timing time
those registers. The top's SDC, timed with the partition's Liberty model, is
not affected.

Only the partition has a LEF abstract and Liberty models. The top's own are
not built.

ECO hand-off
------------

Both revisions ship. Rev B applies one functional ECO, the rev B rule of the
Lane core interface (section "Decision"), to the routed rev A partition.
``make eco`` builds it from rev A in these steps:

#. Every patch in ``eco/`` is applied to a copy of the sources in
   ``build/eco/src`` (``eco/rtl.patch`` for the RTL, ``eco/bench.patch`` for
   the bench). The rev A sources stay as they are, so make still rebuilds the
   rev A databases.
#. The patched partition is synthesized with the rev A script and settings.
#. ``scripts/eco_patch.py`` compares that netlist with the routed rev A
   netlist. Registers pair by name, and a register that synthesis typed
   otherwise in rev B (an enable folded into the logic) takes its rev A
   name. The rule adds eight registers a lane and masks the loop flags
   ``BELOW`` and ``DUE`` in two kept nets (``below_loop``,
   ``due_sas_loop``). The fan-in cones of the new registers and of the kept
   nets are copied, reusing every rev A net that a solver proves equal, and
   the loop's readers of the two flags move to the kept nets. A change of
   rev A logic that takes another way is not carried, and sign-off's
   ``rtl`` check then fails.
#. ``flow/eco.tcl`` applies the patch to the routed rev A database. The new
   cells are placed with every rev A cell locked, each new flop goes on the
   clock leaf of its lane's elastic buffer and into a scan chain of its lane,
   the changed nets are routed again, hold is mended on the new paths only,
   and the partition is filled, written and streamed again. Its views are
   written as rev A's.
#. The top keeps rev A's layout. ``flow/eco_top.tcl`` reads the routed rev A
   top with the rev B partition's abstract and writes it again unchanged, and
   its GDS is merged again with the rev B partition's.

The ECO changes the partition of release 1.5 as follows
(``build/rtmr_quad_eco/eco.txt`` on the rev A layout of commit ec444f7,
and runs S50 to S53):

.. list-table::
   :header-rows: 1

   * - figure
     - rev B against rev A
   * - cells added (32 of them flops)
     - 258, against at most 341 (1% of 34,194)
   * - cells removed, resized, moved
     - 0, 0, 0
   * - nets routed again (301 with changed pins)
     - 618 (the sign-off command counts 621 in run S52)
   * - transmit loop setup slack at SS (flow's timer)
     - +98.1 ps before, +88.3 ps after
   * - transmit loop setup slack at SS (``make loop-paths``, extracted)
     - +98.7 ps before, +95.4 ps after
   * - partition setup and hold at sign-off (runs S50 and S52)
     - setup +80.8 ps before, +80.7 ps after; hold +9.1 ps before, +9.2 ps
       after
   * - top setup and hold at sign-off (runs S51 and S53)
     - setup +89.6 ps before, +89.7 ps after; hold +4.3 ps before and
       after

The partition's outline, pins, pin order, supply pins, clock pin and clock
tree do not change, so the LEF view and the pin order are rev A's. Rev B
brings a new partition GDS, netlist, SPEF and Liberty views, and a top GDS
merged with them. Rev B is signed off by its own configurations
(``rtmr_quad_eco`` and ``rtmr_core_eco``) with the same limits as rev A. The
partition prints SIGNOFF PASS (run S52). The top prints SIGNOFF OPEN (run
S53), and printed SIGNOFF FAIL under the release bars in release 1.4 (run
S49), only because the command does not run its frozen check on a top that
equals its start, and the ECO goals read that check's figures.
An own check (``make own-eco-top-frozen``) shows its DEF and netlist
unchanged.

Chip integration notes
======================

The lane core ``rtmr_core`` is one hard block, planned at about 402 by 134 um
(an estimate from the planned cell counts, see the Lane core plan). Its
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
     - lower left corner (um), estimate
   * - ``u_quad_0``
     - 0 to 3
     - (4.32, 3.24)
   * - ``u_quad_1``
     - 4 to 7
     - (104.62, 3.24)
   * - ``u_quad_2``
     - 8 to 11
     - (204.92, 3.24)
   * - ``u_quad_3``
     - 12 to 15
     - (305.22, 3.24)

The copies are 100.3 um apart, which is one partition outline (about
92.2 um) plus one channel of 8.1 um. The positions move with the partition's outline,
which the first synthesis sets.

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

Pins are spread evenly over the lane's quarter, about 0.26 um apart at the
planned outline. The top's PHY ports lie on its south edge directly under the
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

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - levels and corners
     - where it is built
   * - GDS
     - partition, top
     - not built yet
   * - LEF abstract
     - partition for the top, top for the chip
     - the partition's by ``make views-quad`` into ``build/rtmr_quad/``, from
       the placed partition, the top's not built yet
   * - Liberty
     - partition and top, SS, TT and FF
     - the partition's by ``make views-quad`` into ``build/rtmr_quad/``
       (``rtmr_quad_ss.lib`` and so on), from the placed partition, the top's
       not built yet
   * - netlist
     - partition, top, routed
     - not built yet
   * - SPEF
     - partition, top, routed
     - not built yet
   * - SDC
     - top, func and shift
     - written by hand in ``constraints/`` (``rtmr_core_func.sdc`` and
       ``rtmr_core_shift.sdc``, with ``rtmr_core_common.sdc``)

The Makefile currently stops at placement and the partition's views. Routing,
the GDS merge, the routed netlists and SPEF, and the top's views have no
target yet. They will be written into each level's build folder beside the
placed views. The partition's views are taken from a placed database and
through the SRAMs' typical-only models, so the figures in them are
estimates.

ECO hand-off
------------

Both revisions ship. Rev B applies one functional ECO to the routed rev A
partition, as a script on its database, with the RTL and test changes as
patches in ``eco/``. The partition's outline, pins, supply pins and clock pin
stay as they are, and the top and its clock tree are frozen, so rev B brings
a new partition GDS, netlist, SPEF and Liberty, a top GDS merged with them,
and the top's Liberty again. The LEF views and the pin order do not change.
Rev B is signed off by separate configurations (``rtmr_quad_eco`` and
``rtmr_core_eco``) with the same limits as rev A. The ECO script is not
written yet.
